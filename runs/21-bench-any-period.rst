Bench at any clk period, before the 1.0 GHz grade
==================================================

The 1.0 GHz grade keeps the function of release 1.1.1 cycle for cycle, and
its bench is to be locked before any speed work (the implementation plan,
section Release 2.0: the 1.0 GHz speed grade; review finding DR-23). With
``clk`` at 1.0 ns in the design description and the RTL unchanged, the
bench of 1.1.1 failed runs that pass at 1.25 ns. This run record gives the
cause of each failure, the fix in the bench, the alignments of the two
clocks that each run now sees, and the bench, mutants and coverage before
and after. No RTL, constraint, flow or layout changed, and no run found an
RTL bug.

The bench was run with ``make bench-signoff BENCH_PERIOD_NS=P`` (the sign-off
command's design and bench checks, Verilator, on the 1.0 source and the
patched 1.1 copy) and ``make bench-sim BENCH_PERIOD_NS=P`` (the four-state
simulator with the RTL's assertions), on the bench of commit f06dd3a.

Failures and fixes
------------------

Before the change, at 1.0 ns::

  reset     bench: write of 000b landed in [44667,44698], which meets model work in [44687,44698]
  thermal   bench: write of 0001 landed in [49039,49062], which meets model work in [49060,49071]
  limits    check throttle_below_request: register 004a field [8+:5] read 8, should be 9
  mbist     bench: the test_mode read took more than one interval

The fourth failure is in the ``mbist`` run of both sources. At 0.9 ns the
``idle``, ``workload`` and ``thermal_reset`` runs failed as well.

Write windows (``thermal``). The bench predicts the landing window of a
write before it sends it and sends it only where the window misses the
limiter's steps. The prediction had three faults. It put ring edge j at
0.3 + 4 (j - 1) ns, but the first rising edge comes at 2.3 ns. Its low end
lacked a cycle. Its high end took the RESULT header ``result_delay`` ring
edges after byte 7, a delay learned from PENDING answers, but at 1.0 ns no
PENDING is ever seen, so the delay stayed at 4 while the server cannot send
the header sooner than 5 edges after byte 7. At 1.25 ns the learned delay
of 7 hid the fault. Both clocks now follow a schedule in whole picoseconds
that the bench computes ahead, and the window runs from the clk edge after
byte 6 to the header at byte 7 plus ``max(5, result_delay)``.

Write after a ring reset (``reset``). The PKG_MARGIN write in the first ring
cycle after ``ring_rst_n`` was never placed, and at 1.25 ns its window
missed the limiter's step by chance. The ring reset is now placed from the
schedule so that the write lands clear of the steps.

Read between two steps (``limits``). The POINT read that must see the
step of one interval and not the next went out at cycle 44. At 1.0 ns a
read is decided about 33 cycles after it is queued, so it landed after the
next step. The read now takes a slot chosen ahead, inside the gap after
that step.

test_mode read (``mbist``). At 1.0 ns the read in ``test_mode`` spans two
intervals, but only one interval's estimate was left unchecked and the
bench allowed one. Every interval that ``test_mode`` meets is now left
unchecked, and the bound is the intervals that 30 ring cycles take.

At 0.9 ns, 16 clk cycles are shorter than 4 ring cycles, so the bench's
resets broke the interface's shortest reset. Resets now last 16 clk cycles
or 4 of the longest ring cycles, whichever is longer (16, 17 and 18 cycles
at 1.25, 1.0 and 0.9 ns). The idle waits that a command must land inside
are 150 ns plus 10 cycles a wait instead of fixed counts, and a flag that
leaves an interval's estimate unchecked is cleared at a reset, which
restarts the interval count.

The thermal runs (``eco/thermal/bench.patch``) assumed one fixed alignment
of the clocks. Their accesses are now placed by the clk edge that takes the
request, the exact-landing experiment of ``thermal_reset`` measures all 64
cycles of an interval before it writes around the flip, the swap test moves
the temperature from the step that first sees its slot, and the cut writes
are placed so that ``rst_n`` acts between two intervals' commands.

Alignment of the clocks
-----------------------

``ring_clk`` keeps a mean period of exactly 4 ns, but each cycle is
``ring_step_ps`` longer for a sweep of 4000 / ``ring_step_ps`` cycles and as
much shorter for as many again (12, 10 and 8 ps at 1.25, 1.0 and 0.9 ns, at
most 0.3 % of 4 ns). Its edges thereby walk against ``clk`` through a whole
ring period and back. Sign-off reads the applied periods as 4.0 and
4.001 ns. The phase of a crossing is the offset of its ring event after the
last rising edge of ``clk``, in eighths of the period; the bench notes
define the event of each synchronizer. The new check ``clock_phases``,
required in every run, asks for all eight phases at the request and
acknowledge synchronizers.

In all 66 runs (10 on the 1.0 source and 12 on the 1.1 copy, at each of
the three periods) both synchronizers of the ring bridge saw 8 of 8 phases.
The reset synchronizers see the phases of the few resets a run makes,
except in the runs that sweep resets. Phases seen, with the crossings
counted, at 1.0 ns on the 1.1 copy and in the reset runs at each period:

==================== ======== ============== ============== ============= =============
Run                  Period   request        acknowledge    rst_n         ring_rst_n
==================== ======== ============== ============== ============= =============
workload             1.0 ns   8/8 (2,907)    8/8 (734)      1/8 (2)       1/8 (2)
mbist                1.0 ns   8/8 (147)      8/8 (147)      1/8 (2)       1/8 (2)
mbist_fault (each)   1.0 ns   8/8 (42)       8/8 (42)       1/8 (4)       1/8 (2)
ring                 1.0 ns   8/8 (953)      8/8 (610)      1/8 (2)       1/8 (2)
swap                 1.0 ns   8/8 (301)      8/8 (49)       1/8 (2)       1/8 (2)
idle                 1.0 ns   8/8 (148)      8/8 (148)      1/8 (2)       1/8 (2)
backpressure         1.0 ns   8/8 (642)      8/8 (68)       1/8 (2)       1/8 (2)
limits               1.0 ns   8/8 (2,229)    8/8 (119)      1/8 (2)       1/8 (2)
thermal              1.0 ns   8/8 (490)      8/8 (112)      1/8 (2)       1/8 (2)
thermal_reset        1.0 ns   8/8 (492)      8/8 (301)      8/8 (42)      2/8 (6)
reset                1.25 ns  8/8 (1,104)    8/8 (425)      8/8 (108)     8/8 (62)
reset                1.0 ns   8/8 (1,168)    8/8 (483)      8/8 (126)     8/8 (62)
reset                0.9 ns   8/8 (1,208)    8/8 (519)      8/8 (138)     7/8 (62)
==================== ======== ============== ============== ============= =============

With ``+ring_step_ps=0`` (a fixed ring clock) ``thermal`` fails
``clock_phases`` alone, with one phase of eight at 1.0 ns (540 request and
162 acknowledge crossings) and five at 1.25 ns. The ``rst_n`` sweep of the
reset run covers every clk cycle of a 48 ns transfer: 39 offsets at
1.25 ns, 48 at 1.0 ns and 54 at 0.9 ns, where it was 36 at every period.

Bench at each period
--------------------

Every run passed at every period, on both sources and in both
simulators. The sign-off bench's time is its summed simulation time of all
runs, against the 40 s that the design description allows:

============ ======== ===================== ===================== ==================
Source       Period   Sign-off bench         Four-state simulator  Simulation time
============ ======== ===================== ===================== ==================
1.0 (10)     1.25 ns  10 of 10 pass         10 of 10 pass         5.9 s
1.0          1.0 ns   10 of 10 pass         10 of 10 pass         8.1 s
1.0          0.9 ns   10 of 10 pass         10 of 10 pass         7.4 s
1.1 (12)     1.25 ns  12 of 12 pass         12 of 12 pass         10.9 s
1.1          1.0 ns   12 of 12 pass         12 of 12 pass         10.6 s
1.1          0.9 ns   12 of 12 pass         12 of 12 pass         9.7 s
============ ======== ===================== ===================== ==================

Before the change the 1.1 copy failed four runs at 1.0 ns and six at
0.9 ns (``mbist``, ``idle``, ``limits``, ``thermal``, ``workload`` and
``thermal_reset``). ``make bench-sim-fault`` still stops on the ring
bridge's assertion.

No check was removed or loosened, and every run requires the checks it
required before, with ``clock_phases`` added. The schedule moved the random
traffic, so the first version of the change lost passes of some checks
(for example ``outputs_from_table`` 1,785 to 1,501 and ``vreg_held`` 44 to
23 in ``workload``, ``cut_packet`` 51 to 38 in ``ring``, and 31 of the 367
reset checks of ``thermal_reset``, whose two phase-shifting resets were no
longer needed). Stimulus was added until no count fell: a fall and climb
of the caps at the end of ``workload``, ``limits`` and ``thermal``, a sweep
of cut packets and shadow-table reads in ``ring``, more reads in ``mbist``,
and two ``rst_n`` resets, a climb and THERM_HOT reads in
``thermal_reset``. ``scripts/bench_counts.py`` compares two sets of bench
logs check by check and fails where a run, a check or a pass is lost. Set
against the old bench at 1.25 ns it finds no loss, at any of the three
periods, on either source and in either simulator (179 checks on the 1.0
source, 238 on the 1.1 copy); against the first version of the change it
fails on the losses above (11 on the 1.0 source, 19 on the 1.1 copy).
Passes of the checks that had fallen, in the sign-off bench:

================ ========================== ======= ======= ======= =======
Run              Check                      before  1.25    1.0     0.9
================ ========================== ======= ======= ======= =======
workload         outputs_from_table         1,785   1,853   2,293   2,053
workload         vreg_held                  44      59      114     96
workload         ratio_behind_voltage       569     584     696     638
limits           outputs_from_table         1,097   1,423   1,425   1,425
ring             cut_packet (1.0 source)    51      138     137     139
ring             ring_forwarding (1.0)      9,536   9,772   10,286  9,593
thermal          vreg_held                  114     156     164     162
thermal_reset    no_command_in_reset        367     371     399     422
thermal_reset    outputs_from_table         4,036   4,249   4,699   4,856
thermal_reset    therm_hot_read             70      74      74      74
================ ========================== ======= ======= ======= =======

Mutants and coverage
--------------------

``signoff run signoff/pmc.toml --only design,bench,mutants,coverage,gatesim
-j 4`` at 1.25 ns, and the same for ``signoff/pmc_thermal.toml`` on the
patched copy, on the final bench:

================== ============ ============ ============ ============ ==========
Configuration      Lines        Branches     Mutants      Mutants,     Gate-level
                                             (all)        control      runs
================== ============ ============ ============ ============ ==========
pmc, before        100 %        99.6 %       29 of 30     18 of 20
pmc, after         100 %        99.60 %      29 of 30     18 of 20     20 of 20
                   (1,079)      (499 / 501)
pmc-thermal,       100 %        99.6 %       29 of 30     18 of 20
before
pmc-thermal,       100 %        99.61 %      29 of 30     18 of 20     24 of 24
after              (1,098)      (510 / 512)
================== ============ ============ ============ ============ ==========

The survivors are the three of before (mutants 2, 96 and 106), whose
arguments stand in the bench notes; the clock period does not touch them,
and the third stays unreachable at 1.0 GHz, since only a ``clk`` slower
than about 520 MHz reaches it.

Not run, and weak points
------------------------

The final bench was also run at other periods in the sign-off bench
(``make bench-signoff BENCH_PERIOD_NS=P``). At 1.1 and 1.5 ns every run
passes on both sources. At 0.8 ns ``thermal_reset`` of the 1.1 copy fails
on a command rule. At 0.7 ns ``workload``, ``reset`` and ``limits`` fail
on both sources (command rules, and a read slot the bench cannot find),
with ``thermal`` and ``thermal_reset`` of the 1.1 copy. At 2.0 ns
``backpressure`` counts six regulator commands where it waits for seven.
None of these was looked into, so the bench holds at the three periods
that the grades need and is not yet shown to hold at every period; the
bench notes list the failures. The reset synchronizers saw all
eight phases only in the runs that sweep resets, and ``ring_rst_n`` 7 of 8
at 0.9 ns, so only the two synchronizers of the ring bridge are held to
eight. The acknowledge phases count every ring edge that may take the
toggle, an upper bound, because the edge that does cannot be seen at the
pins. The comparison of pass counts was made against the old bench at
1.25 ns on the default seed alone; seeds 2 to 5 passed at every period on
the first version of the change and were not run again. A few counts
clear the old ones narrowly (``thermal_reset`` reset checks 371 against
367, its ``vreg_held`` 559 against 550), so a later change of stimulus can
push them under again. Adding stimulus also showed that the section of
``workload`` in which all eight domains rise together does nothing on the
default seed: every cap sits at 0 there, because the domain averages lie
above the table ceilings. Its checks count passes from other parts of the
run, and the section stays as it is, a weak point of the bench. The simulations are zero-delay, so the phases are those
of the clock edges, not of the synchronizers' setup and hold windows.
