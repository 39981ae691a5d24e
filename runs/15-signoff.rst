Sign-off pass from a clean checkout
===================================

``make signoff NUM_CORES=8`` in a fresh clone of commit 9dea018, with the
sign-off run given ``--record``, rebuilt the block from RTL to GDS in about
five minutes and ran the complete sign-off in 33 minutes on 4 threads, then
the own checks and ``make handoff``. This is the first run with the
aligned bench and chain 7 ending on a register that reset clears. The
sign-off command's verdict is SIGNOFF PASS; ``runs/signoff.csv`` holds its
recorded figures.

The command's check lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 35 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    7 of 7 items passed, 54 s
  PASS  grid         7 of 7 items passed, 63 s
  PASS  design       14 of 14 items passed, 97 s
  PASS  lvs          7 of 7 items passed, 196 s
  PASS  equiv        6 of 6 items passed, 206 s
  PASS  crossings    9 of 9 items passed, 344 s
  PASS  parasitics   3 of 3 items passed, 851 s
  PASS  electrical   19 of 19 items passed, 852 s
  PASS  slack        54 of 54 items passed, 854 s
  PASS  corners      14 of 14 items passed, 854 s
  PASS  rtl          6 of 6 items passed, 885 s
  PASS  routing      6 of 6 items passed, 965 s
  PASS  macros       11 of 11 items passed, 968 s
  PASS  power        4 of 4 items passed, 1158 s
  PASS  bench        14 of 14 items passed, 1190 s
  PASS  ir           2 of 2 items passed, 1365 s
  PASS  coverage     3 of 3 items passed, 1451 s
  PASS  gatesim      20 of 20 items passed, 1680 s
  PASS  clocks       24 of 24 items passed, 1708 s
  PASS  constrained  26 of 26 items passed, 1708 s
  PASS  exceptions   3 of 3 items passed, 1708 s
  PASS  sdc          30 of 30 items passed, 1712 s
  PASS  drc          3 of 3 items passed, 1772 s
  PASS  mutants      2 of 2 items passed, 1947 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks, all passing::

  macro_paths: func, 0 faults
  macro_paths: mbist, 0 faults
  scan_shift: PASS all 9012 scan flops are in chains, lengths 1126 to 1127
  reset_check: PASS scan_out known in all 400 cycles after release
  slvt_share: PASS logic cells 52087, area 7494.5 um2, SLVT 1263 2.4%
  check_handoff: PASS 560 ports, LEF 560 signal pins and 2 supply pins,
    pmc_slow.lib 560 pins, pmc_typical.lib 560 pins, pmc_fast.lib 560 pins

The worst macro path is 413.0 ps into telemetry memory 0 in mbist; the
reset check finds all eleven control outputs known after release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (ad11528)
     - Run 15 (9dea018)
   * - Setup slack, func SS (ps)
     - +107.0
     - +79.1
   * - Hold slack, FF (ps)
     - +15.4
     - +15.7
   * - Clock skew, port skew, latency (ps)
     - 18.1, 7.1, 309
     - 24.2, 7.9, 285
   * - Placed cells, logic area (um2)
     - 51,657, 7,512
     - 52,087, 7,494
   * - IR drop, power
     - 2.07 %, 72.5 mW
     - 2.07 %, 72.2 mW
   * - Bench, coverage, mutants
     - 2 runs failing
     - 10 runs pass; 100 % lines, 99.6 % branches; 29 of 30, 17 of 20
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The setup slack moved from +107 to +79 ps because the new end of chain 7
changed the placement around the ring node. The worst setup path is the
final adder of lane 2 (``m1_sum`` to ``m2_product``) at SS, and the worst
hold path a scan input inside lane 4 at FF. DRC ran on 52 of the die's 260 windows, as the
command samples a die of this size; 23,711 markers lie in rules that stock
blocks break too and are not judged. Figures that rest on the SRAM macros'
typical-only views are estimates.
