Sign-off of release 2.0 at 1.0 GHz
==================================

The committed flow (commit 14c4d09: the 1.1.1 pins from the reference, the
repair margins of run 24) built the layout in the main build folder on
8 threads, and ``make signoff`` ran the whole of ``signoff/pmc_1g.toml``
with ``--record`` and then the project's own checks on the final
database::

  make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

It took 28 minutes. The final DEF and the netlist equal those of the
scratch build with both margins in run 24 byte for byte.

Verdict
-------

::

  SIGNOFF PASS pmc_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   record       16 figures were written to runs/signoff.csv, not compared

The record check has nothing to compare on the first run of ``pmc_1g``;
the 16 figures it wrote are committed. Every own check passed:

==================== ===================================================
Own check            Result
==================== ===================================================
Macro paths          36 of 36 in func and 36 of 36 in mbist, worst
                     +172.1 ps out of ``g_weight[6]`` (at least 60)
Scan shift           9,040 cells in 8 chains of 1,130, three loads and
                     unloads each as the scan description gives
Scan capture         18 of 18 macros observable and controllable
Reset check          no control output unknown in 400 cycles after
                     release
SLVT share           3,103 of 53,286 logic cells, 5.8 % (at most 32 %)
Clock slew           10,167 tree pins in each of 4 modes at 3 corners,
                     worst 85.7 ps at SS, 57.1 at TT, 51.7 at FF (at
                     most 100)
Floorplan, routed    562 of 562 pins as in 1.1.1, 21 bands, 0 of 2,039
                     M7 signal wires in a band, chains of 1,130
==================== ===================================================

Timing by mode and corner
-------------------------

Slack in ps; func and mbist give the same figures, as do shift and
capture. TNS is 0 everywhere: no path fails.

============ ======== ======== ======== ======== ======== ========
Mode         setup SS hold SS  setup TT hold TT  setup FF hold FF
============ ======== ======== ======== ======== ======== ========
func, mbist  +17.9    +32.1    +107.0   +20.0    +153.8   +12.4
shift,       +4,106.9 +32.1    +4,372.0 +20.0    +4,514.6 +12.4
capture
============ ======== ======== ======== ======== ======== ========

The worst setup path is ``idle_clkstop_ack[3]`` into
``g_idle[3].u_idle.request[0]`` with two hold buffers on it (run 24). The
worst hold is a scan path inside a lane, ``m1_carry[6]`` to the scan input
of ``m1_sum[5]``.

Classes of run 22 on the final layout
-------------------------------------

``make closure-final`` times the classes of run 22 on the final database
with sign-off's extraction. Its design worst (+16.7 ps) lies 1.2 ps under
sign-off's, whose reference for the port budgets is the register nearest
the mean arrival at that corner alone.

==================== ============== ============== ==============
Class                Run 22, route  2.0, SS        2.0, FF hold
                     (estimated)    (extracted)    (extracted)
==================== ============== ============== ==============
North in, idle       +8.8           +16.7          +29.9
North in, counters   +25.2          +26.5          +25.6
Lane product         +25.4          +74.8          +19.7
``vreg_ready``       +48.4          +19.7          +43.6
Package average      +49.6          +77.7          +33.7
Package sample       +51.1          +87.5          +34.0
Domain average       +48.5          +39.3          +33.7
Throttle step-down   +59.5          +73.1          +35.6
Lane accumulate      +98.0          +110.3         +34.1
North outputs        +78.2          +87.0          +52.0
East outputs         +121.3         +108.8         +30.8
Into macros          +288.7         +331.4         +17.6
Out of macros        +207.4         +191.1         +194.3
==================== ============== ============== ==============

``vreg_ready`` lost 29 ps from global route to the extracted layout, the
most of any class; the north classes are the worst, limited by hold
buffers that the extracted layout does not need (run 24).

Against release 1.1.1
---------------------

============================== ===================== =====================
Figure                         1.1.1 (run 20, 1.25)  2.0 (run 25, 1.0 ns)
============================== ===================== =====================
Setup, func and mbist, SS      +36.0 ps              +17.9 ps
Setup, func and mbist, TT      +319.9 ps             +107.0 ps
Hold, FF                       +9.2 ps               +12.4 ps
Hold, TT / SS                  +15.8 / +28.4 ps      +20.0 / +32.1 ps
Setup, shift and capture, SS   +3,977.6 ps           +4,106.9 ps
Cells after synthesis          43,347                43,887
Logic cells placed and routed  55,209 (placed)       53,286
Cell area                      7,768.0 um2           7,651.8 um2
Utilization, first placement   52.0 % (1.0)          52.7 %
Utilization, global route      not recorded          54.2 %
SLVT                           2.4 %                 5.8 %
IR drop, VDD / VSS             2.07 % (estimate)     2.48 / 2.56 %
Power (workload, TT)           72.2 mW               89.4 mW
Global route overflow          0                     0
Router violations, DRC         0, pass               0, pass
Macro paths, worst             +378.7 ps             +172.1 ps
Scan chains                    1,126 to 1,145        1,130 each
Pins as in 1.1.1               562 of 562            562 of 562
============================== ===================== =====================

The final congestion report of the global route gives no overflow on any
layer. One gcell edge stays a track over the router's adjusted capacity,
with free tracks left, and detailed routing ends with no violation.

Levers and what each gained
---------------------------

============================ ==================================== ============
Lever                        Gain                                 Kept
============================ ==================================== ============
Pins from the 1.1.1          drop-in (562 of 562 pins); setup at  yes
reference                    sign-off +36.6 to +15.0 ps, since
                             the pins moved back
Idle fence under the pins    idle class -3.7 ps at route (hold    no
                             buffers on the pin's net)
Repair setup margin 40 ps    +23 ps at route; -3.3 ps at sign-off no, alone
Repair hold margin 10 ps     with the setup margin +24.2 ps at    yes, both
with the setup margin        route, +2.9 ps setup and -4.6 ps
                             hold at sign-off
============================ ==================================== ============

No RTL changed, so the RTL of 2.0 is the merged 1.1.1 RTL and needs no
proof against it. The synthesis setting and the late-arrival structures
were not needed: no class is short.

Not run
-------

DRC on the whole die (the deck ran on 52 of 260 windows). Hold of the
shift path in a timed simulation. An ATPG fault coverage. The hand-off and
the release run follow in run 26.
