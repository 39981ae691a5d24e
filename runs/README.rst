Flow runs
=========

Runs that decided something, oldest first. Up to run 8, timing is setup
at the slow corner (SS, 0.63 V, 100 C) with ideal clocks on the detailed
placement, with the scan flip-flops and clock gates in. From run 9 on the
clock tree is built and both corners are timed: setup at the slow one,
hold at the fast one, on estimated wires until run 11, which gives the
figures of the sign-off run. Area is that of the logic cells after
placement (from run 9 on, of the final database), without the 5,794 um2
of macros. Overflow is counted in gcells by a global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `01-stub-flow.rst`
     - flow stub, 48,362 cells
     - detailed placement
     - +27.4
     - 0
     - not run
     - not run
     - not run
     - 8,122
   * - `02-first-rtl.rst`
     - RTL, LANES 4, 40,526 cells
     - detailed placement
     - -9.8
     - -11.6
     - not run
     - 1
     - not run
     - 6,553
   * - `03-channel-mouths.rst`
     - RTL as in run 2, mouth density 100, 50, 30 %
     - global route
     - +5.4, -85.3, -9.8
     - 0, -461.6, -11.6
     - not run
     - 13, 9, 1
     - not run
     - 6,553
   * - `04-lanes.rst`
     - RTL with LANES 2, 4 and 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,308, 5,574, 6,089
   * - `05-equivalence.rst`
     - RTL against its netlist
     - equivalence check
     - 
     - 
     - 
     - 
     - 
     - 
   * - `06-clean-ci.rst`
     - RTL, LANES 4, 39,834 cells
     - detailed placement
     - +15.1
     - 0
     - not run
     - not run
     - not run
     - 6,492
   * - `07-lanes-eight.rst`
     - RTL, LANES 8, 43,066 cells
     - detailed placement
     - +14.2
     - 0
     - not run
     - not run
     - not run
     - 7,037

   * - `08-scan-chains.rst`
     - RTL, LANES 8, eight chains stitched, 47,677 cells
     - detailed placement
     - -637.7 (-74.1 functional)
     - -129,602
     - not run
     - not run
     - not run
     - 7,111
   * - `09-clock-tree.rst`
     - as run 8, clock tree and repair, memories on leaf copies
     - clock tree
     - +35.3, +46.9
     - 0
     - +14.9
     - not run
     - not run
     - 7,512
   * - `10-global-route.rst`
     - as run 9, row channel cap, M6 reserve
     - global route
     - +36.6, +50.1
     - 0
     - +15.0
     - 22, 0
     - not run
     - 7,512
   * - `11-routed.rst`
     - as run 10, routed, filled, ECO in shift, 51,657 cells
     - sign-off
     - +107.0
     - 0
     - +15.4
     - 0
     - 0 (router), drc pass
     - 7,512
   * - `12-own-checks.rst`
     - own checks on the final database of run 11
     - own checks
     - macro paths +392 (mbist)
     - 
     - 
     - 
     - 
     - 
   * - `13-handoff.rst`
     - hand-off views of the final database
     - hand-off
     - 
     - 
     - 
     - 
     - 
     - 
   * - `14-clean-signoff.rst`
     - clean checkout of ad11528
     - sign-off
     - +107.0
     - 0
     - +15.4
     - 0
     - 0 (router), drc pass
     - 7,512
   * - `15-signoff.rst`
     - clean checkout of 9dea018, bench aligned, chain 7 end register
     - sign-off, SIGNOFF PASS
     - +79.1
     - 0
     - +15.7
     - 0
     - 0 (router), drc pass
     - 7,494
   * - `16-capture-mode.rst`
     - capture mode, ring_clk tree delayed to clk, exceptions narrowed
     - sign-off timing and crossings
     - +84.6
     - 0
     - +15.9
     - 0
     - not run
     - 
   * - `17-release.rst`
     - clean checkout of c774c1b, release 1.0
     - sign-off and release run, SIGNOFF PASS
     - +84.6
     - 0
     - +15.9
     - 0
     - 0 (router), drc pass
     - 7,511
   * - `18-thermal-eco.rst`
     - release 1.1 thermal throttle as an ECO on run 17's database
     - ECO routed, partial sign-off
     - +36.0
     - 0
     - +9.2
     - 0
     - not run
     - 7,768
   * - `19-release-1.1.rst`
     - clean checkout of 78fccf4, releases 1.0 and 1.1
     - sign-off and release runs of both, SIGNOFF PASS
     - +36.0
     - 0
     - +9.2
     - 0
     - 0 (router), drc pass
     - 7,768
   * - `20-release-1.1.1.rst`
     - clean checkout of eced38b, release 1.1.1 (hand-off and bench)
     - sign-off and release runs of both, SIGNOFF PASS; hand-off checks
     - +36.0
     - 0
     - +9.2
     - 0
     - 0 (router), drc pass
     - 7,768
   * - `21-bench-any-period.rst`
     - the bench of 1.0 and 1.1.1 at any ``clk`` period, RTL unchanged
     - bench, simulation, mutants and coverage
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `22-trial-1g.rst`
     - release 1.1.1 function at 1.0 ns on the 1.x floorplan
     - global route (estimated wires), early sign-off
     - +8.8
     - 0
     - +12.2
     - 0
     - not run
     - 7,574
   * - `23-first-pass-1g.rst`
     - 1.1.1 function merged, 1.0 ns, 1.x settings; then the 1.1.1 pins
     - GDS, sign-off (all but record); slack with the 1.1.1 pins
     - +36.6; +15.0
     - 0
     - +15.7; +17.0
     - 0
     - 0 (router), drc pass
     - 7,663
   * - `24-levers-1g.rst`
     - idle fence; repair margins 40 ps setup, 10 ps hold
     - global route; GDS and slack for the margins
     - +17.9
     - 0
     - +12.4
     - 0
     - not run
     - 7,652
   * - `25-signoff-1g.rst`
     - release 2.0: 1.1.1 pins, repair margins 40 and 10 ps
     - GDS, sign-off with --record, own checks; SIGNOFF PASS
     - +17.9
     - 0
     - +12.4
     - 0
     - 0 (router), drc pass
     - 7,652
   * - `26-release-2.0.rst`
     - clean checkout of 9b1d1e5, release 2.0
     - record and release sign-off runs, SIGNOFF PASS; hand-off checks
     - +17.9
     - 0
     - +12.4
     - 0
     - 0 (router), drc pass
     - 7,652
   * - `27-release-2.1.rst`
     - clean checkout of db3717a, release 2.1: 2.0 and 112 spare clusters
     - record and release sign-off runs of pmc_1g and pmc_1g-spares,
       SIGNOFF PASS; spare and base checks; hand-off checks
     - +17.7
     - 0
     - +12.4
     - 0
     - 0 (router), drc pass
     - 7,813
   * - `28-reset-values-2.1.1.rst`
     - 7a8049b, release 2.1.1: reset values in metal on 14 spares
     - sign-off of pmc_1g-reset-values with --record, SIGNOFF PASS; own
       checks; paired proof
     - +17.8
     - 0
     - +12.4
     - 0
     - 0 (router), drc pass
     - 7,813
   * - `29-release-2.1.1.rst`
     - two clean checkouts of 27c5cc2, release 2.1.1
     - record and release sign-off runs of all three configurations,
       SIGNOFF PASS; own checks, proof; hand-off checks
     - +17.8
     - 0
     - +12.4
     - 0
     - 0 (router), drc pass
     - 7,813

   * - `30-before-gating.rst`
     - 12b0b07, the 2.1.1 source merged; the 2.1.1 database of run 28
     - bench faults read to their causes; power by unit and kind, change
       share of every register group
     - 
     - 
     - 
     - 
     - 
     - 
   * - `31-gating-2.2.rst`
     - 6c46a48, release 2.2: 291 register and 18 memory clock gates
     - sign-off of pmc_lp with --record, SIGNOFF PASS; own checks, spare
       check, gating proof
     - +31.6
     - 0
     - +10.9
     - 0
     - 0 (router), drc pass
     - 8,141

   * - `32-release-2.2.rst`
     - clean checkout of 4703b57, release 2.2
     - record and release sign-off runs, SIGNOFF PASS; own checks, spare
       check, gating proof; hand-off checks
     - +31.6
     - 0
     - +10.9
     - 0
     - 0 (router), drc pass
     - 8,141
   * - `33-release-2.2.1.rst`
     - 4f944ca, release 2.2.1: the 2.2 layout, bench mended, all-idle
       run, guarded assertions
     - sign-off on the main build and from a clean checkout with
       --record, release run, hand-off checks
     - +31.6
     - 0
     - +10.9
     - 0
     - 0 (router), drc pass
     - 8,141
   * - `34-release-2.3.rst`
     - ad101ab, release 2.3: step-up rule, ``bist_mode`` handover and
       reset entry mended, new layout from the RTL
     - sign-off from a clean checkout with --record, own checks, hand-off
       checks
     - +33.8
     - 0
     - +12.5
     - 0
     - 0 (router), drc pass
     - 8,208
   * - `35-reset-check.rst`
     - a2fb51d, the layout of run 34; the four-state reset check at the
       signed-off periods, minimum reset lengths and a gated domain
     - sign-off on the main build, release run, own checks
     - +33.8
     - 0
     - +12.5
     - 0
     - 0 (router), drc pass
     - 8,208
   * - `36-bist-after-reset.rst`
     - the RTL of release 2.3; the memory handover after a main reset with
       ``bist_mode`` held at 1
     - RTL simulation: handover at ``R + 10``, interface and integration
       rows corrected
     - 
     - 
     - 
     - 
     - 
     - 

The reserved M7 bands of the current outline are listed in
``m7_reserved_bands.txt``; ``make floorplan`` writes the same file into the
build's reports.
