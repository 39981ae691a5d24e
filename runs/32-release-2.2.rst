Run 32: release 2.2 from a clean checkout
=========================================

Release 2.2 is made from commit 4703b57. A clean clone of it, with an empty
build folder and the sign-off command's lock beside it, ran on 8 threads,
one after the other in the same checkout::

  make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
  make signoff-release NUM_CORES=8 SIGNOFF_CORES=8
  make handoff NUM_CORES=8

The three took 80 minutes in all (08:35 to 09:55): the record run 40
minutes with its own checks, the release run 28 and the hand-off 11, most
of it the build of release 1.1.1 from commit eced38b for the abstract
comparison. A CI run of the same commit ran beside the record run.

Verdicts
--------

::

  make signoff:          SIGNOFF PASS pmc_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  make signoff-release:  SIGNOFF PASS pmc_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                         PASS  record       19 of 19 items passed

The record run wrote the same 17 figures as run 31 (``runs/signoff.csv``
is unchanged), and the release run found every figure within its bar and
nothing pending.

Every own check, the spare check, the gating proof and the collar gate
fault passed on the record run, and each deliberate fault failed as it
must, as in run 31. The final DEF equals that of run 31 byte for byte.

Hand-off
--------

``make handoff`` wrote the views of 2.2 from the final database alone into
``build/pmc_lp/handoff/`` (GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, the SDC of func, mbist, shift and capture, the MBIST and
scan descriptions and the spare list) and ran every hand-off check of
2.1.1 on them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Its fault
   * - ports of the abstract and the views
     - 560 ports in the LEF and the three timing views
     - fails on the removed pin ``vf_valid[3]``
   * - abstract against 1.1.1
     - equal to 1.1.1's: 562 pins, 28 obstruction shapes, 21 M7 openings
     - fails on the moved pin ``vf_valid[5]`` alone
   * - abstract's M7 openings
     - M1 to M6 obstructed over the die, M7 less the 21 openings
     - fails on M7 alone
   * - SPEF annotation
     - every net with a load annotated
     - the 1.1.1 SPEF fails on the nets it lacks
   * - views against flat timing of the layout
     - every judged port within 5 ps at SS, TT and FF; worst 2.73, 2.64 and 3.05 ps
     - the fast view against the slow layout fails
   * - chip-level trial from the abstract
     - 688 of 688 nets routed, 128 fabric nets over the block, 0 violations
     - fails in global routing with M7 closed
   * - MBIST description
     - 18 memories, 7,685 cycles, as the bench prints
     - fails on a removed memory and on a total one cycle off
   * - scan description with its clock gates
     - 9,040 cells in 8 chains, 309 gates before 6,427 cells and 18 memories, each open in shift
     - the generator refuses a gate whose test enable is tied low

The scan description's shift and capture simulations on the final netlist
are own checks, and ran in the record run: 9,040 cells in 8 chains of
1,130 loaded and unloaded, 18 of 18 macros observable and controllable,
and the cells behind closed gates holding their loaded value.

Before and after
----------------

Every target of the 1.0 GHz grade, release 2.2 of this run against release
2.1.1 of run 28:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.2 (run 32)
     - Release 2.1.1 (run 28)
   * - setup func and mbist, SS / TT / FF
     - at least 0
     - +31.6 / +117.4 / +158.0 ps
     - +17.8 / +106.8 / +153.4 ps
   * - hold func and mbist, SS / TT / FF
     - at least 0
     - +35.9 / +21.2 / +10.9 ps
     - +32.1 / +20.0 / +12.4 ps
   * - setup shift and capture, SS / TT / FF
     - at least 0
     - +4,019.6 / +4,306.5 / +4,464.5 ps
     - +4,106.9 / +4,369.3 / +4,513.7 ps
   * - hold shift and capture
     - at least 0
     - as func
     - as func
   * - port budgets
     - north in 680, out 625, east out 560, ``vreg_ready`` 500 ps
     - met in the slack above
     - met
   * - ``logic_power_mw`` on the workload, TT
     - at most 8.0 mW (2.2)
     - 7.53 mW
     - 13.36 mW
   * - ``power_mw`` on the workload, TT
     - 
     - 39.61 mW
     - 89.38 mW
   * - die area, outline, pins, M7 bands
     - 24,942 to 24,943 um2; those of 1.1.1
     - 24,942.9 um2; 562 of 562 pins, 21 bands; abstract equal to 1.1.1's
     - the same
   * - cells
     - ceiling 96,000
     - 44,626 after synthesis, 58,441 placed and routed
     - 44,199 (patched RTL), 54,854
   * - utilization at the first placement
     - at most 58 %
     - 53.3 %
     - 52.7 % (2.0)
   * - SLVT share
     - at most 32 %
     - 5.5 %
     - 5.7 %
   * - static IR drop
     - at most 3 % per rail
     - 1.04 %
     - 2.56 %
   * - macro paths, SS
     - at least 60 ps
     - 167.9 ps
     - 170.5 ps
   * - clock slew, every pin, SS / TT / FF
     - at most 100 ps
     - 62.7 / 52.7 / 48.8 ps
     - 85.7 / 57.1 / 51.7 ps
   * - MBIST
     - at most 9,000 cycles
     - 7,685
     - 7,685
   * - scan
     - 8 chains within 10 %
     - 8 of 1,130
     - 8 of 1,130
   * - estimate, close to command
     - at most 8 and 40 cycles
     - 8 and 28
     - 8 and 28
   * - spares
     - every site within 20 um of an unused spare of each type
     - 110 clusters, worst 16.8 um
     - 112 clusters less 14 used, worst 18.98 um
   * - DRC, LVS
     - no error beyond a stock block's
     - pass (router 0; deck on 52 of 260 windows)
     - the same
   * - function
     - the locked bench on the RTL and the final netlist; mutants, coverage
     - 16 of 16, gate-level 24 of 24; 29 of 30 and 18 of 20 by the locked
       bench; lines 100 %, branches 99.79 %
     - 16 of 16; 29 of 30 and 18 of 20; 100 %, 99.61 %
   * - views against flat timing
     - within 5 ps at every port and corner
     - worst 3.05 ps (scan_in[1], FF)
     - worst 4.01 ps


Not run
-------

- The bench faults of the locked bench at 0.8 and 2.0 ns stand (run 30).
- DRC outside the deck's 52 of 260 windows, shift hold in a simulation
  with delays, ATPG fault coverage, and chip-level timing with the views
  beyond the comparison with flat timing.
- The power of the MBIST and idle runs comes from run 31's layout, not
  from this checkout; an idle case with every domain in idle and the ring
  quiet is not in the bench.
