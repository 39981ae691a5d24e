Release 1.1: thermal throttle ECO, closing sign-off from a clean checkout
=========================================================================

A fresh clone of commit 78fccf4, with the locked limits beside it and an
empty build folder, was taken through the README's build section::

  make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
  signoff run signoff/pmc.toml -j 6 --release --out build/signoff/release
  make thermal-signoff-release NUM_CORES=8 SIGNOFF_CORES=6
  make handoff NUM_CORES=8
  make thermal-handoff-fault eco-clock-check-fault NUM_CORES=8

The two release runs are the two lines of ``make signoff-release``, started
one by one so that the first could run beside the end of the second
configuration's recorded run.

``make signoff`` rebuilt release 1.0 from RTL to GDS (the flow took about
three minutes), ran its sign-off (SIGNOFF PASS, 28 checks passed) and own
checks, then applied the ECO: patched copy, synthesis, the paired
comparison, the cone copy, the ECO script, the 1.0 hold repair and finish
in the ECO's tree, and the frozen table, which came out equal to the
committed one. Its sign-off gave SIGNOFF PASS (30 checks passed), and the
own checks passed on the ECO's database.

A first attempt from commit 439dc0c failed one check of ``pmc-thermal``::

  FAIL  parasitics   0 of 3 items passed, 710 s
        fail SS: 96 of 59384 loaded nets have no or partial parasitics
        (unrouted or open?): _00832_, _01450_, _01452_, _01453_, _02771_ and 91 more

The nets were routed; each reached a pin of a new flip-flop. The database
names the 1.0 registers with escaped bus brackets
(``u_registers.read_value\[3\]$_DFFE_PP_``), while the ECO had created the
new ones with bare brackets, which the parasitics read as bus bits. The
ECO script now escapes them (commit 78fccf4); the layout is otherwise the
same, and the run above is the repeat.

Sign-off check lines of ``pmc-thermal`` (``--record``)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 40 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  frozen       7 of 7 items passed, 157 s
  PASS  design       14 of 14 items passed, 159 s
  PASS  grid         7 of 7 items passed, 219 s
  PASS  lvs          7 of 7 items passed, 244 s
  PASS  crossings    12 of 12 items passed, 279 s
  PASS  rtl          6 of 6 items passed, 280 s
  PASS  bench        16 of 16 items passed, 331 s
  PASS  macros       11 of 11 items passed, 390 s
  PASS  equiv        6 of 6 items passed, 392 s
  PASS  routing      6 of 6 items passed, 533 s
  PASS  parasitics   3 of 3 items passed, 556 s
  PASS  electrical   25 of 25 items passed, 556 s
  PASS  slack        72 of 72 items passed, 559 s
  PASS  corners      17 of 17 items passed, 559 s
  PASS  power        4 of 4 items passed, 633 s
  PASS  coverage     3 of 3 items passed, 759 s
  PASS  gatesim      24 of 24 items passed, 859 s
  PASS  ir           2 of 2 items passed, 870 s
  PASS  drc          3 of 3 items passed, 937 s
  PASS  mutants      2 of 2 items passed, 1076 s
  PASS  clocks       32 of 32 items passed, 1235 s
  PASS  constrained  33 of 33 items passed, 1235 s
  PASS  exceptions   3 of 3 items passed, 1235 s
  PASS  sdc          39 of 39 items passed, 1236 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pmc-thermal: 30 passed; not applicable: antenna, levels, faults, record

The release runs on the same build, each comparing the figures with
``runs/signoff.csv`` as the recorded run wrote it::

  signoff run signoff/pmc.toml --release
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/pmc_thermal.toml --release
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 149 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pmc-thermal: 31 passed; not applicable: antenna, levels, faults

Nothing stands in ``signoff/pending``.

Frozen check
------------

=================== ======== =============================================
Figure              Value    Note
=================== ======== =============================================
cells_added         4,688    goal at most 5,702 (twice the estimate 2,851)
cells_removed       1,553    the swept gates of the old cones
cells_resized       0
cells_moved         0        goal 0; fillers left out by the check
nets_rerouted       10,281
=================== ======== =============================================

Ports, pins, pin order, outline, placement and clock tree pass; the
exceptions are the 1,553 swept gates, the 28 new flip-flops (three name
patterns) and the four new leaf buffers.

Worst paths by mode and corner
------------------------------

Slack in ps, from the ``--record`` run; func and mbist give the same
figures, as do shift and capture.

============ ======== ======== ======== ======== ======== ========
Mode         setup SS hold SS  setup TT hold TT  setup FF hold FF
============ ======== ======== ======== ======== ======== ========
func, mbist  +36.0    +28.4    +319.9   +15.8    +395.1   +9.2
shift,       +3,977.6 +28.4    +4,283.8 +15.8    +4,456.2 +9.2
capture
============ ======== ======== ======== ======== ======== ========

The worst setup is a copied cone (``u_limiter.k_pkg_now[3]`` to
``u_limiter.step_down[5]``). The worst hold at every corner is the 1.0
scan path ``u_limiter.pkg_avg[72]`` to ``pkg_avg[71]``/SI, which the ECO's
clock and placement changes moved from above 15.9 ps and left above the
ECO's 5 ps hold margin.

Before and after
----------------

========================================== ============ ============
Figure                                     1.0 (run 17) 1.1 (run 19)
========================================== ============ ============
Setup, func SS (ps)                        +84.6        +36.0
Hold, FF (ps)                              +15.9        +9.2
Clock skew at port registers (ps)          18.3         18.0
Cells after synthesis (sign-off's count)   43,066       43,347
Cells placed                               52,074       55,209
Cell area (um2)                            7,510.7      7,768.0
SLVT share                                 2.5 %        2.4 %
Wire length (um)                           372,630      399,680
Power (mW, estimate)                       72.18        72.21
IR drop (estimate)                         2.07 %       2.07 %
Worst macro path, SS (ps)                  382.4        378.7
Scan chains (flops)                        1,126-1,127  1,126-1,145
Excepted endpoints                         680          680
estimate_cycles, close_to_command_cycles   8, 28        8, 28
Mutants caught (all, control)              29/30, 18/20 29/30, 18/20
Coverage, lines and branches               100 %, 99.6 % 100 %, 99.6 %
DRC violations (deck, 52 windows)          0            0
========================================== ============ ============

Own checks on the ECO's database
--------------------------------

Macro paths at SS: 0 faults in func and mbist, worst 378.7 ps (mbist, into
telemetry 0). Scan shift: 9,040 cells in 8 chains of 1,126 to 1,145, three
loads and unloads as the 1.1 scan description gives. Scan capture: 18
macros observable and controllable in 32 patterns. Four-state reset check:
every control output known in all 400 cycles after release. SLVT share:
1,328 of 55,209 logic cells (2.4 %). Routed floorplan check: 21 M7 bands,
0 of 3,447 M7 signal wires in them, chains 1127 1127 1127 1127 1135 1145
1126 1126. Clock sources (``make eco-clock-check``): 9,075 registers, clock
gates and memories compared with the patched synthesis, 0 mismatched, the
28 new registers on the clock that synthesis gives them.

Hand-off
--------

``make handoff`` wrote the views of release 1.0 into ``build/pmc/handoff``
and those of release 1.1, from the ECO's database alone, into
``build/eco/thermal/handoff``::

  check_handoff: PASS 560 ports, LEF 560 signal pins and 2 supply pins,
    pmc_slow.lib 560 pins, pmc_typical.lib 560 pins, pmc_fast.lib 560 pins
  mbist_description: PASS total of 7685 cycles, as the testbench prints
  handoff_spef: PASS every net of pmc.v with a load is annotated from
    pmc.spef (69 driver(s) without load left out)

The 69 drivers without a load are open carry outputs of adder cells, the
same in both releases. The 1.1 files are ``pmc.gds`` (71.4 MB),
``pmc.lef``, ``pmc.v``, ``pmc_slow.lib``, ``pmc_typical.lib``,
``pmc_fast.lib``, ``pmc.spef`` (64.3 MB), ``pmc_func.sdc``,
``pmc_mbist.sdc``, ``pmc_shift.sdc``, ``pmc_capture.sdc``,
``pmc_scan.txt`` and ``pmc_mbist.txt``. The deliberate failures followed::

  handoff_spef: FAIL 6593 net(s) of pmc.v lack parasitics in pmc.spef
    (4776 unannotated, 1817 in part, ...)      # 1.1 netlist, 1.0 SPEF
  handoff-spef-check-fault: the session failed on nets that the 1.0 SPEF lacks, as it must
  eco_clock_check: FAIL, ... 1 mismatched ...  # a THERM_LIMIT flop on a free clk leaf
  eco-clock-check-fault: the check failed on the moved flop, as it must

DRC windows
-----------

The sign-off deck checks 52 of the die's 260 windows. The drc check was
also run alone on the 1.1 GDS with four other seeds, each with its own
``--out`` (``signoff run signoff/pmc_thermal.toml --only drc --seed N``),
on the release build. ``scripts/drc_windows.py`` counts the distinct windows
by each window's centre::

  run                    result                         windows  new  in all
  recorded run (seed 0)  0 violations, 25,174 stock     52       52   52
  seed 11                0 violations, 25,131 stock     52       34   86
  seed 12                0 violations, 24,116 stock     52       30   116
  seed 13                0 violations, 24,848 stock     52       19   135
  seed 14                0 violations, 23,869 stock     52       16   151

Five draws checked 151 of the 260 windows and found no violation; the
stock markers lie in the 18 rules that stock blocks break too, which the
check does not judge. 109 windows were never checked.

Not run or not checked: the DRC deck on the whole die (the windows above
cover part of it), shift hold by timed simulation, an ATPG fault
coverage, and chip-level use of the hand-off views.
