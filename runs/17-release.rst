Release 1.0: closing sign-off from a clean checkout
===================================================

A fresh clone of commit c774c1b, with the locked limits beside it, was
taken through the README's build section as a new user would run it::

  make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
  make signoff-release NUM_CORES=8
  make handoff NUM_CORES=8
  make check-routed layout-picture NUM_CORES=8
  make -k own-checks-fault handoff-check-fault mbist-description-check-fault NUM_CORES=8

The flow rebuilt the block from RTL to GDS in about 5 minutes, and the
sign-off run took 29 minutes on 4 threads. Its verdict is SIGNOFF PASS,
with the figures recorded in ``runs/signoff.csv``. The release run on the same build
(``signoff run signoff/pmc.toml --release``) also gave SIGNOFF PASS, with
the record check now comparing against those figures and nothing open.
The hand-off views, the routed floorplan check, the picture and every
deliberate failure followed.

Sign-off check lines (``--record``)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 45 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  design       14 of 14 items passed, 71 s
  PASS  lvs          7 of 7 items passed, 169 s
  PASS  equiv        6 of 6 items passed, 220 s
  PASS  macros       11 of 11 items passed, 407 s
  PASS  bench        14 of 14 items passed, 610 s
  PASS  rtl          6 of 6 items passed, 673 s
  PASS  parasitics   3 of 3 items passed, 853 s
  PASS  electrical   25 of 25 items passed, 854 s
  PASS  slack        72 of 72 items passed, 857 s
  PASS  corners      17 of 17 items passed, 858 s
  PASS  crossings    12 of 12 items passed, 860 s
  PASS  power        4 of 4 items passed, 883 s
  PASS  routing      6 of 6 items passed, 932 s
  PASS  coverage     3 of 3 items passed, 1108 s
  PASS  ir           2 of 2 items passed, 1282 s
  PASS  drc          3 of 3 items passed, 1542 s
  PASS  gatesim      20 of 20 items passed, 1560 s
  PASS  clocks       32 of 32 items passed, 1591 s
  PASS  constrained  33 of 33 items passed, 1591 s
  PASS  exceptions   3 of 3 items passed, 1591 s
  PASS  sdc          39 of 39 items passed, 1592 s
  PASS  mutants      2 of 2 items passed, 1740 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run (``--release``), the lines that differ from the first run::

  PASS  equiv        6 of 6 items passed, 127 s
  PASS  crossings    12 of 12 items passed, 538 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

Setup and hold in each mode at each corner, as the sign-off timing gives
them (slack in ps). Func and mbist share their worst paths, and so do shift
and capture; the hold paths are scan inputs, which every mode times.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, mbist
     - SS
     - +84.6
     - ``u_estimator.g_lane[1].u_lane.m2_product[0]`` to ``total[30]``
     - +43.6
     - ``u_estimator.g_lane[2].u_lane.m1_sum[5]`` to ``total[3]/SI``
   * - func, mbist
     - TT
     - +319.3
     - ``vreg_ready`` to ``u_vf_command.code_up[6]``
     - +27.9
     - ``u_estimator.g_lane[4].u_lane.m1_carry[7]`` to ``m1_carry[6]/SI``
   * - func, mbist
     - FF
     - +395.1
     - ``idle_clkstop_ack[0]`` to ``g_idle[0].u_idle.request[0]``
     - +15.9
     - ``u_telemetry.read_select[6]`` to ``u_thermal.u_sync.sync_meta[56]/SI``
   * - shift, capture
     - SS
     - +3,996.3
     - ``rst_n`` to ``u_registers.rdata[1]``
     - +43.6
     - as func
   * - shift, capture
     - TT
     - +4,296.2
     - ``rst_n`` to ``u_registers.rdata[1]``
     - +27.9
     - as func
   * - shift, capture
     - FF
     - +4,464.5
     - ``rst_n`` to ``u_registers.rdata[1]``
     - +15.9
     - as func

Own checks
----------

All passed on the final netlist and database::

  macro_paths: func, 0 faults
  macro_paths: mbist, 0 faults
  scan_shift: PASS 9012 scan cells in 8 chains of 1126 to 1127
  scan_capture: PASS 18 macros observable and controllable in 32 patterns
  reset_check: PASS, every control output known in all 400 cycles after release
  slvt_share: PASS logic cells 52074, area 7510.7 um2, SLVT 1305 2.5%
  check_floorplan: M7 reservation: 21 bands, 1008 of 3020 tracks (33.4%)
  check_floorplan: M7 signal wires: 2353, 0 of them in reserved bands
  check_floorplan: scan chains: 1127 1127 1127 1127 1126 1126 1126 1126 flip-flops, 9012 stitched in all
  check_floorplan: pass, build/pmc/final.def
  mbist_description: PASS total of 7685 cycles, as the testbench prints
  check_handoff: PASS 560 ports, LEF 560 signal pins and 2 supply pins,
    pmc_slow.lib 560 pins, pmc_typical.lib 560 pins, pmc_fast.lib 560 pins

Each check also failed on its deliberate fault: macro paths on a slow path
into weight macro 3 (-766.0 ps), scan shift on chains 2 and 5, scan
capture on the controllability of ``g_weight[5]`` alone, the reset check on
``bist_done``, the SLVT share at 51.3 %, the hand-off pins on a removed
``vf_valid[3]``, the MBIST description on a netlist without telemetry 5 and
on a total one cycle off, and the utilization on extra cells. The
utilization fault needs the placed DEF, which ``make signoff`` does not
write; it stopped there in this run and passed once ``make placed-def``
had run, and the target now builds that DEF itself.

The worst macro path is 382.4 ps into telemetry memory 0 in mbist.

Against run 15
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - Modes timed
     - func, mbist, shift
     - func, mbist, shift, capture
   * - Setup, func SS (ps)
     - +79.1
     - +84.6
   * - Hold, FF (ps)
     - +15.7
     - +15.9
   * - Timed endpoints
     - 56,824
     - 75,721
   * - Excepted endpoints
     - 10,934
     - 680
   * - Exceptions (case analysis included)
     - 29
     - 30
   * - Longest bound (ns)
     - 11.25
     - 1.25
   * - Clock latency at the registers, SS (ps)
     - 285 (``clk``), 120 (``ring_clk``)
     - 286 (``clk``), 304 (``ring_clk``)
   * - Clock skew (ps)
     - 24.2
     - 18.3
   * - Placed cells
     - 52,087
     - 52,074
   * - Cell area (um2)
     - 7,494.5
     - 7,510.7
   * - Power, workload (mW)
     - 72.17
     - 72.18
   * - IR drop
     - 2.07 %
     - 2.07 %
   * - Worst macro path (ps)
     - 413.0
     - 382.4
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 18 of 20
   * - Branch coverage
     - 99.60 %
     - 99.60 %
   * - Goals
     - 3 (estimate cycles at most 16)
     - 5 (estimate cycles at most 8, die area 24,942 to 24,943 um2)

Hand-off files
--------------

``make handoff`` wrote into ``build/pmc/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``pmc.gds``
     - 65.9 MB
   * - ``pmc.lef``
     - 93 kB
   * - ``pmc.v``
     - 6.3 MB
   * - ``pmc_slow.lib``, ``pmc_typical.lib``, ``pmc_fast.lib``
     - 1.5 MB each
   * - ``pmc.spef``
     - 60.1 MB
   * - ``pmc_func.sdc``, ``pmc_mbist.sdc``, ``pmc_shift.sdc``,
       ``pmc_capture.sdc``
     - 272 to 285 kB each
   * - ``pmc_scan.txt``
     - 507 kB, 9,012 cells in 8 chains
   * - ``pmc_mbist.txt``
     - 6.4 kB, 18 memories, 7,685 cycles

Not run or not judged
---------------------

The DRC deck ran on 52 of the die's 260 windows; 23,788 markers lie in 18
rules that stock blocks break too and are not judged. The macros are black
boxes with their LEF pins in DRC and LVS. Hold of the shift path is timed
but not simulated with delays, and no ATPG fault coverage was computed.
