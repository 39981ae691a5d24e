Release 2.1.1 from a clean checkout
===================================

Release 2.1.1 is commit 27c5cc2: the 2.1.1 change of commit 7a8049b and
the sign-off figures of all three configurations, which the release bars
compare with. We cloned it twice into empty folders, each with an empty
build folder and the sign-off command's lock beside it, and ran on
8 threads::

  clone A:  make release-1.1.1                                        # 1.1.1 from eced38b, beside
            make signoff NUM_CORES=8 SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record
            make handoff NUM_CORES=8
  clone B:  make signoff-release NUM_CORES=8 SIGNOFF_CORES=4

The release run ran in clone B beside the record run of clone A, not after
it, and compared with the figures that 27c5cc2 holds (runs 27 and 28), so
that both fitted into the session; each clone built 2.0, 2.1 and 2.1.1
from RTL on its own. The final DEFs of all three layouts are byte for byte
the same in both clones and in the main build folder of run 28, and the
2.1 DEF is that of run 27. Clone A's record run took 2 hours 4 minutes
(23:35 to 01:39) and its hand-off 4 minutes; clone B's release run
1 hour 51 minutes; the 1.1.1 build 14 minutes.

Verdicts
--------

::

  make signoff (--record), clone A:
    SIGNOFF PASS pmc_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pmc_1g-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pmc_1g-reset-values: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff-release, clone B:
    SIGNOFF PASS pmc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmc_1g-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pmc_1g-reset-values: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed      (in each)

The record run wrote the same 48 figures as 27c5cc2 holds, with the rows
of ``pmc_1g-reset-values`` before those of ``pmc_1g-spares``, the order in
which the command writes them; the commit after this run takes that order.
Nothing is pending (no ``signoff/pending`` or ``tb/pending``).

In clone A's ``make signoff``, after each sign-off run:

* 2.0: every own check passed;
* 2.1: every own check, the spare check (worst coverage 17.96 um) and its
  two faults, the base check against the committed record and its fault;
* 2.1.1: the base check of the rebuilt 2.1 before the change (119,733
  instances and 18 layers below M1 equal the record), every own check
  (macro paths worst +170.5 ps, scan shift 9,040 cells in 8 chains, scan
  capture 18 of 18, the reset check, SLVT 5.7 %, clock slew 85.7 ps, the
  floorplan check with 562 of 562 pins), the spare check with the 14 used
  spares (worst coverage 18.98 um), and the paired proof:

::

  reset-values-proof: PASS every next state equals that of 2.0, the seven bits whenever reset is not asserted
  reset-values-proof-fault: the proof failed on u_registers.settle[5], as it must

The ECO of 2.1.1 is that of run 28: ``spare_c66``, ``c85``, ``c75`` and
``c65`` give the 14 spares, the frozen check against the 2.1 DEF counts 0
cells added, removed, resized and moved and 33 nets rerouted, and every
kept item (base layers, placement, ports, pins, pin order, outline, clock
tree) has 0 changes.

Hand-off of 2.1.1
-----------------

``make handoff`` wrote the views of 2.0, 2.1 and 2.1.1, each with every
check of 2.0; 2.1's results are those of run 27. For 2.1.1, in
``build/pmc_1g-reset-values/handoff/``:

=========================== ===============================================
Check, 2.1.1                Result
=========================== ===============================================
Ports of the abstract and   pass, 560 ports, 560 signal pins and 2
the three views             supply pins in the LEF, 560 pins in each
                            view; fails on a removed pin
MBIST description           7,685 cycles as the bench prints; the
                            generator fails on a missing memory, the check
                            on a wrong total
Abstract, M7 bands          M1 to M6 over the die, M7 less 21 openings;
                            fails with M7 closed
Abstract against 1.1.1      equal in 562 pins, 28 obstruction shapes and
                            21 M7 openings; fails on ``vf_valid[5]`` moved
                            by 0.192 um alone
Parasitics of the netlist   every loaded net annotated (1,400 drivers
                            without load left out: 14 fewer than 2.1);
                            with the 1.1.1 SPEF it fails
Chip-level trial            688 of 688 nets routed, 0 violations, 128 of
                            128 fabric nets through 21 of 21 bands; with
                            M7 closed the global route fails
Views against the layout    every judged port within 5 ps at 3 corners,
                            worst 4.01 ps (``scan_in[1]``, fast); the fast
                            view against the slow layout fails
Base against 2.1            119,733 instances in master, origin and
                            orientation and 18 layers below M1 equal the
                            base record of 2.1
Spares                      ``pmc_spares.txt`` (1,568 cells, as 2.1) and
                            ``pmc_spares_used.txt`` (the 14 used, with
                            their flip-flops and distances)
=========================== ===============================================

What differs for the SoC, against the 2.1 hand-off of the same run: the
netlist ``pmc.v``, the GDS (its metal; the layers below M1 equal 2.1's
record), the SPEF and the three timing views. The abstract ``pmc.lef`` and
the spare list are byte for byte those of 2.1. The scan and MBIST
descriptions differ only in the netlist's digest: the chains, their order
and the BIST sessions are those of 2.1. The SDC files name another
reference register for the port delays, as between 2.0 and 2.1 (run 27),
since the mean clock arrival moved by less than 0.1 ps.

2.1.1 against 2.1, every target
-------------------------------

.. list-table::
   :header-rows: 1

   * - Target, figure
     - 2.1 (run 27)
     - 2.1.1 (this run)
   * - Clock, func and mbist, 1.0 GHz
     - setup +17.7 ps (SS), hold +12.4 ps (FF); TT setup +107.6, hold
       +20.0; FF setup +153.5; SS hold +32.1
     - setup +17.8 ps (SS), hold +12.4 ps (FF); TT setup +106.8, hold
       +20.0; FF setup +153.4; SS hold +32.1
   * - Shift and capture, 100 MHz
     - setup +4,106.8 (SS), +4,372.6 (TT), +4,514.3 ps (FF); hold as func;
       18 of 18 macros
     - setup +4,106.9 (SS), +4,369.3 (TT), +4,513.7 ps (FF); hold as func;
       18 of 18 macros
   * - Port budgets
     - met; ``vreg_ready`` +19.7 ps
     - met; ``vreg_ready`` +19.7 ps
   * - Drop-in: pins, die, M7 bands
     - 562 of 562 as in 1.1.1; abstract equal to 1.1.1's
     - the same; abstract byte for byte 2.1's
   * - Base layers and placement
     - the base record
     - equal to 2.1's record; frozen check 0 changes
   * - Cells: added, removed, resized, moved
     - 1,568, 0, 0, 0 against 2.0
     - 0, 0, 0, 0 against 2.1
   * - Nets rerouted
     - 271 against 2.0
     - 33 against 2.1
   * - Spares
     - 1,568 cells, all unused; worst coverage 17.96 um
     - 14 used (7 INVx2, 7 NAND2x1); worst coverage 18.98 um
   * - Reset values of SETTLE and the six waits
     - 0x0100 and 16: 257 and 18 cycles from reset
     - 0x0140 and 20: 321 and 22 cycles from reset
   * - Logic cells, area, SLVT
     - 54,854, 7,813.5 um2, 5.7 %
     - the same
   * - Cells after synthesis of the sign-off's reference
     - 43,887 (2.0 RTL)
     - 44,199 (patched RTL)
   * - Static IR drop, power (estimates)
     - 2.56 %, 89.376 mW
     - 2.56 %, 89.376 mW
   * - Macro paths, worst
     - +170.5 ps
     - +170.5 ps
   * - Clock slew, SS, TT, FF
     - 85.7, 57.1, 51.7 ps
     - the same
   * - MBIST, scan
     - 7,685 cycles; 8 chains of 1,130
     - the same
   * - Wire length, vias
     - 383,062 um, 500,844
     - 383,173 um, 500,942
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Timing views against the layout
     - worst 4.01 ps
     - worst 4.01 ps
   * - Function
     - 2.0 RTL and bench, 12 of 12; mutants 29 of 30, 18 of 20; 100 %,
       99.61 %
     - patched RTL and bench, 12 of 12 with the reset-value checks; the
       same mutants and coverage; paired proof passes

Not run
-------

DRC on the whole die (52 of 260 windows), hold of the shift path in a
timed simulation, an ATPG fault coverage, chip-level timing with the views
beyond the comparison, and the kit's DRC deck on the trial top, as for 2.0
and 2.1. The release run did not follow the record run in one clone (see
above). The failing side of the paired proof's fault ends INCONCLUSIVE
(run 28).
