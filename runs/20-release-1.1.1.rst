Release 1.1.1: corrected hand-off and the throttle's interactions, from a clean checkout
========================================================================================

A fresh clone of commit eced38b, with the locked limits beside it and an
empty build folder, was taken through the README's build section::

  make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
  make signoff-release NUM_CORES=8 SIGNOFF_CORES=8
  make handoff NUM_CORES=8
  make thermal-eco-picture chip-trial-picture NUM_CORES=8

Release 1.1.1 changes no layout. It corrects the abstract (DR-19), adds the
comparison of the timing views with the layout (DR-20), and states and
tests five interactions of the thermal throttle (DR-21). All five hold for
the 1.1 RTL, so ``rtl.patch`` and the ECO are those of release 1.1, and the
bench patch alone changed.

``make signoff`` rebuilt release 1.0 from RTL to GDS, ran its sign-off and
own checks, applied the ECO and ran the sign-off of ``pmc-thermal`` and
its own checks. The recorded figures came out equal to those of run 19
(``runs/signoff.csv`` unchanged). Check lines of ``pmc-thermal``
(``--record``)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 46 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  grid         7 of 7 items passed, 82 s
  PASS  design       14 of 14 items passed, 144 s
  PASS  frozen       7 of 7 items passed, 173 s
  PASS  lvs          7 of 7 items passed, 266 s
  PASS  equiv        6 of 6 items passed, 391 s
  PASS  crossings    12 of 12 items passed, 400 s
  PASS  parasitics   3 of 3 items passed, 549 s
  PASS  electrical   25 of 25 items passed, 550 s
  PASS  slack        72 of 72 items passed, 556 s
  PASS  corners      17 of 17 items passed, 556 s
  PASS  macros       11 of 11 items passed, 714 s
  PASS  bench        16 of 16 items passed, 717 s
  PASS  routing      6 of 6 items passed, 966 s
  PASS  rtl          6 of 6 items passed, 971 s
  PASS  power        4 of 4 items passed, 1126 s
  PASS  coverage     3 of 3 items passed, 1205 s
  PASS  drc          3 of 3 items passed, 1285 s
  PASS  gatesim      24 of 24 items passed, 1319 s
  PASS  ir           2 of 2 items passed, 1344 s
  PASS  mutants      2 of 2 items passed, 1478 s
  PASS  exceptions   3 of 3 items passed, 1652 s
  PASS  constrained  33 of 33 items passed, 1653 s
  PASS  clocks       32 of 32 items passed, 1653 s
  PASS  sdc          39 of 39 items passed, 1654 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pmc-thermal: 30 passed; not applicable: antenna, levels, faults, record

``pmc`` gave SIGNOFF PASS with 28 checks passed, and the own checks passed
on both databases (macro paths, scan shift and capture, four-state reset,
SLVT share, routed floorplan, clock sources of the ECO).

The release bars ran on the same build (``make signoff-release``), each
comparing the figures with ``runs/signoff.csv`` as the recorded run wrote
it::

  signoff run signoff/pmc.toml --release
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/pmc_thermal.toml --release
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 189 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pmc-thermal: 31 passed; not applicable: antenna, levels, faults

Nothing stands in ``signoff/pending``.

Abstract
--------

The abstract of each release is written by the same script. M1 to M6 are
the die rectangle, and M7 has 22 rectangles around the 21 openings::

  handoff: M7 open over 21 bands, 0.088 um beyond the outer tracks (width 0.032,
    spacing 0.072), band 0 from 3.000 to 6.184 um, 22 obstruction rectangles
  handoff: 9675 block shapes on M7, none in an opening, smallest margin 0.024 um   # 1.0
  handoff: 12871 block shapes on M7, none in an opening, smallest margin 0.024 um  # 1.1
  abstract: PASS M1 obstructed over the whole die          (and M2 to M6)
  abstract: PASS M7 obstructed over the die less 21 openings (22 rectangles)

The same check on the abstract that release 1.1 shipped (the file of run
19) fails on every layer, on M7 for the closed openings and on M1 to M7
for the writer's bloat past the north and south edges::

  abstract: FAIL M1 obstructs 8.890 um2, the first at x 0.000 to 193.266 um,
    y -0.023 to 0.000 um off the die, over the way into the edge pins
  abstract: FAIL M7 obstructs 8629.468 um2, the first at x 3.000 to 6.184 um,
    y 0.000 to 129.060 um inside the openings; obstructs 8.890 um2 ... off the die

``abstract-check-fault`` (M7 closed over the die, M1 to M6 correct) fails
on M7 alone, as it must.

Chip-level trial
----------------

.. image:: ../doc/chip-trial.png
   :width: 640
   :alt: The trial top: the block as a macro, its M7 obstruction with the
         21 band openings, the fabric bus crossing on M7 inside the bands

The trial top is 209.394 x 145.188 um with the block at (8.064, 8.064) um,
on the M7 track grid. It holds a net from a top pin to each of the 560
signal pins of the block, on the block's own side, and 128 fabric nets
from the south edge to the north edge, their pins spread over the block's
width without regard to the bands. Routed on M2 to M7 from the abstract
alone, for each release:

================================== ==============================================
Figure                             Result
================================== ==============================================
Nets routed and joined             688 of 688 (128 fabric, 560 to block pins)
Router violations                  0
Shapes over the block, M7          128 wires, 16,519.7 um, all inside an opening
Shapes over the block, M1 to M6    none but the pin access inside the block's
                                   own pins (130 on M4, 430 on M5)
Fabric nets crossing               128 of 128, through 21 of 21 bands
Nets per band, bands 0 to 20       4 6 7 6 6 7 6 6 6 7 6 6 7 6 6 7 6 6 6 7 4
================================== ==============================================

With M7 closed over the block (``chip-trial-fault``), global routing
cannot take the bus round the block and stops. With the abstract as 1.1
shipped it, routing finished, but no fabric net crossed and the router
reported 430 shorts at the M5 pins of the north and south edges, where
the bloated obstruction covered the way in::

  check_trial: FAIL the detailed router reports 430 DRC violations
  check_trial: FAIL 128 of 128 fabric nets have no wire over the block

The top is judged by the router's rules only; the kit's DRC deck was not
run on it and no GDS of it is written.

Timing views against the layout
-------------------------------

Slack in ps under the comparison's own constraints (port delays measured
from the clock ports), so only the difference counts. Worst port per
corner, view minus flat:

======== ======= ======================== ======================== ========================
Release  Corner  Setup                    Hold                     Clock to output
======== ======= ======================== ======================== ========================
1.0      slow    scan_in[1] fall, -3.96   scan_in[1] fall, +3.41   idle_clkstop_req[0], -0.83
1.0      typical scan_in[1] fall, -3.98   scan_in[1] fall, +3.42   idle_clkstop_req[0], -0.66
1.0      fast    scan_in[1] fall, -4.11   scan_in[1] fall, +3.60   idle_clkstop_req[0], -0.42
1.1      slow    scan_in[1] fall, -4.00   scan_in[1] fall, +3.46   idle_clkstop_req[0], -0.84
1.1      typical scan_in[1] fall, -4.22   scan_in[1] fall, +3.63   idle_clkstop_req[0], -0.66
1.1      fast    scan_in[1] fall, -4.18   scan_in[1] fall, +3.67   idle_clkstop_req[0], -0.41
======== ======= ======================== ======================== ========================

Every other input is within 2.2 ps and every output within 0.9 ps. Not
judged, with their cause: the clock ports ``clk`` and ``ring_clk``; the
pins held by case analysis (``bist_mode``, ``scan_en``, ``test_mode``);
``therm_temp[0..79]``, ``rst_n`` and ``ring_rst_n``, bounded in the block
by a maximum delay without the clock latency and without a hold check,
which the views cannot carry; and ``scan_out[7]``, a ``ring_clk`` path
under a maximum delay. The fast view against the slow layout fails on
1,806 port checks (1,809 in 1.1), the worst 331.8 ps, as
``view-compare-fault`` requires.

The comparison found that the views' clock-to-output arcs do not hold the
block's 5 % cell-delay derate while their setup and hold arcs do, so the
views agree with the layout only when the chip derates the block's
instance as the block's sign-off does. The integration notes now say so
(section Using the timing views), with the other two conditions.

The throttle's interactions
---------------------------

Five new sections of the bench check the outcomes that the interface
document now states, against the model, on the 1.1 RTL: LIMIT_EN written
on the update edge in both directions, a THERM_LIMIT write cut by
``rst_n`` at 16 points of its life, both resets with a flag set, the flags
through a BIST run and after it, with ``bist_mode`` rising on an update
edge, and a hot domain when the shadow table is swapped in (tables that
differ in every code and ratio). All pass, in the sign-off bench and in
the four-state simulator with the RTL's assertions. Each was seen to fail
on a hand-made mutant (``eco/thermal/README.rst``). The model gained one
rule, a LIMIT_EN that falls on the update edge. The twelve bench runs take
9.3 s of simulation in the sign-off bench, within the 40 s allowed.
Coverage of ``pmc-thermal`` is 100 % of lines and 99.6 % of branches (the
same two branches as before), and the mutants give 29 of 30 and 18 of 20,
with the same three survivors as in release 1.1.

Before and after
----------------

==================================== ================ ================
Figure                               run 19 (1.1)     run 20 (1.1.1)
==================================== ================ ================
GDS of 1.0 and 1.1                   run 19's         the same layout
Final netlist and DEF of 1.0, 1.1    run 19's         byte-identical
SPEF of 1.0 and 1.1                  run 19's         byte-identical
Timing views, SDC, descriptions      run 19's         byte-identical
Abstract ``pmc.lef``                 M1 to M7 closed  M7 open over the
                                     over the die     bands, M1 to M6
                                     and 0.023 um     the die
                                     beyond it
Setup, func SS (ps)                  +36.0            +36.0
Hold, FF (ps)                        +9.2             +9.2
Cells placed (1.1)                   55,209           55,209
Bench runs, simulation (s)           12 runs          12 runs, 9.3
Mutants (all, control)               29/30, 18/20     29/30, 18/20
Coverage (lines, branches)           100 %, 99.6 %    100 %, 99.6 %
Hand-off checks                      pins, MBIST,     and abstract,
                                     parasitics       trial, views
==================================== ================ ================

The GDS files differ from run 19's only in their date records: KLayout's
layout comparison finds the same cells and shapes in both releases.

Hand-off
--------

``make handoff`` wrote the views of both releases, each from its own
database, and ran every hand-off check for each::

  check_handoff: PASS 560 ports, LEF 560 signal pins and 2 supply pins,
    pmc_slow.lib 560 pins, pmc_typical.lib 560 pins, pmc_fast.lib 560 pins
  mbist_description: PASS total of 7685 cycles, as the testbench prints
  abstract: PASS M7 obstructed over the die less 21 openings (22 rectangles)
  abstract-check-fault: the check failed on M7 alone, as it must
  view_compare: PASS every judged port within 5 ps at 3 corner(s)
  view-compare-fault: the fast view failed against the slow layout, as it must
  check_trial: PASS
  chip-trial-fault: global routing could not take the fabric bus round the block, as it must fail
  handoff_spef: PASS every net of pmc.v with a load is annotated from
    pmc.spef (69 driver(s) without load left out)                          # 1.1

Against run 19, ``pmc.v``, ``pmc.spef``, the three Liberty views, the four
SDC files, ``pmc_scan.txt`` and ``pmc_mbist.txt`` of both releases are
byte-identical; ``pmc.lef`` is the only new file, and ``pmc.gds`` holds the
same layout. ``make thermal-eco-picture chip-trial-picture`` drew
``doc/layout-eco-1.1.png`` and ``doc/chip-trial.png`` equal to the
committed files.

Not run
-------

The kit's DRC deck on the trial top, a chip-level timing run with the
views, and the cross-check of the views with the sign-off command's timer
at every corner (it was run once, at the slow corner of 1.0, where
``vreg_ready`` differed by 6.6 ps; ``tools/README.rst``). The trial's bus
takes 4 to 7 tracks of each band and no outer track.
