Trial at 1.0 GHz: the 1.1.1 function on the 1.x floorplan, read by path class
=============================================================================

The 1.0 GHz grade keeps the function, outline, pins and M7 bands of
release 1.1.1 (the implementation plan, section Release 2.0: the 1.0 GHz
speed grade). Before any speed work we built that function at 1.0 ns with
the 1.x floorplan and flow settings, unchanged, and read the worst paths by
class to choose the levers from a report. No RTL changed. The source is
the 1.0 source with both thermal patches of release 1.1, written by the
trial's own source step, and its design description with ``clk`` at
1.0 ns.

The constraints now take the main clock period from ``PMC_CLK_PERIOD``
(1250 or 1000 ps, 1250 when unset), read like ``PMC_MODE``. The port
budgets stay as in 1.x, because the SoC's wires do not change with the
grade (DR-22). The test ports follow half a period (500 ps), and every
crossing bound follows one period. The flow's bound on ``scan_en`` into
the ``ring_clk`` registers after the clock tree takes the same crossing
bound. The trial's configuration is ``signoff/pmc_1g.toml``, and its make
targets are in ``flow/pmc_1g.mk``::

  make pmc-1g-layout NUM_CORES=4      # source, synthesis through global route
  make pmc-1g-reports NUM_CORES=4     # cells, classes, IR, floorplan check
  make pmc-1g-sweep NUM_CORES=4       # utilization sweep at global route
  make pmc-1g-picture NUM_CORES=4
  make pmc-1g-congestion              # congestion map from the global route
  make pmc-1g-early                   # signoff --early -j 4 on the placed DEF

``make pmc-1g-trial NUM_CORES=4`` runs the first four. Every run of the
trial used 4 threads, so its figures repeat exactly: from a clean clone of
commit 1ba7e4d with an empty build folder, ``make pmc-1g-trial
pmc-1g-congestion NUM_CORES=4`` wrote every report of this record, the
layout picture and the congestion map again, equal to these byte for byte
but for the paths they name.

The layout took 86 s from synthesis to global route, the reports about a
minute, and the early sign-off run 4 minutes. For comparison the same
source was taken through the same stages at 1.25 ns in a scratch build.
Its netlist equals the ECO synthesis of release 1.1 byte for byte.

Releases 1.0 and 1.1 unchanged
------------------------------

With the new constraints at the default period, release 1.0 was built
again in a scratch folder through the clock tree and compared with the
release build:

================================== =============================================
File                               Result
================================== =============================================
Synthesized netlist ``pmc.v``      byte-identical, as are the register record,
                                   cell and estimate reports and every stage
                                   netlist (the results file differs in its
                                   CPU time and memory lines only)
Merged SDC files of the flow       ``1_synth``, ``2_1_floorplan``,
                                   ``2_floorplan``, ``3_place`` and ``4_cts``
                                   byte-identical
Placed DEF                         byte-identical to a DEF written from the
                                   release's ``3_place.odb``
DEF of the clock tree database     byte-identical
Stage commands                     the synthesis command equal to the
                                   release's, so the stage hashes change only
                                   with the constraint file's text
Synthesis of the 1.1 source        the netlist at 1.25 ns equal to that of the
                                   release 1.1 ECO byte for byte
================================== =============================================

A clean clone of this change was then built with ``make final thermal
handoff NUM_CORES=8``. Its synthesized netlists and final DEFs of both
releases, and every hand-off file of both but the GDS, are byte for byte
those of run 20; the GDS files hold the same layout (a KLayout comparison,
only their date records differ).

The early sign-off run of ``pmc`` on the scratch placed DEF passed the
same five checks as the trial's (see Early sign-off), with the figures of
``runs/signoff.csv`` (75,721 timed and 680 excepted endpoints, 30
exceptions, longest maximum delay 1.25 ns). ``1_2_yosys.sdc`` is the flow's
copy of the constraint file and so holds the new text.

Runs
----

Timing comes from ``flow/path_classes.tcl``, one mode at one corner in
each session: setup at the slow corner with the SS libraries alone, hold at
the fast corner with the FF libraries alone. Clocks are ideal on the
placement and propagated after the tree. Wires are estimated from the
placement, and at global route from the router's guides. Func and mbist
gave the same design figures at every stage, because the worst paths are
functional in both.

========================================= ================ ================
Figure                                    1.25 ns          1.0 ns (trial)
========================================= ================ ================
Synthesized cells (logic, without macros) 43,347           43,887
Placed logic cells, first placement       48,104           48,748
Utilization, first placement              52.4 %           52.7 %
Logic cells, after the tree               50,659 (53.5 %)  51,080 (53.9 %)
Logic cells, global route                 51,112 (53.7 %)  51,578 (54.1 %)
SLVT share, synthesis / placed / route    1.1, 3.7, 3.4 %  1.7, 3.7, 4.2 %
Setup WNS, SS, placement (ideal)          -11.8 ps         -47.3 ps
Setup TNS, SS, placement                  -18.5 ps         -166.9 ps
Setup WNS, SS, after the tree             +28.9 ps         +6.9 ps
Setup WNS, SS, global route               +18.1 ps         +8.8 ps
Hold WNS, FF, placement (before repair)   -5.8 ps          -5.5 ps
Hold WNS, FF, after the tree              +13.5 ps         +14.0 ps
Hold WNS, FF, global route                +15.0 ps         +12.2 ps
Global route overflow, final              0                0
First routes' overflow (tracks)           16,222           17,582
Die above detailed-route capacity         2.4 %            2.3 %
Route probe on the placement (gcells)     11               27
Floorplan check of 1.x                    pass             pass (after the fix below)
========================================= ================ ================

Synthesis at 1.0 ns meets the clock with 3 ps to spare by its own
estimate, for 1.3 % more cells than at 1.25 ns. The first placement
misses by 47 ps on 11 endpoints. The repair after the tree (903 buffers,
17,787 cells resized, 13,074 of them to another threshold, 2,073 hold
buffers) brings every class to positive slack, and the repair at global
route (1,930 resized, 498 hold buffers) keeps it there. The mean ``clk``
insertion delay is 289 ps at the slow corner.

Worst paths by class
--------------------

Worst setup slack at the slow corner in func, by stage, and the worst path
of each class at global route. Depth counts the cells between the
launching register or pin and the endpoint. Coordinates are in um from the
south-west corner of the die, as in the picture below.

==================== ======= ======= ======= ====== ======= ====== =========================
Class                placed  tree    route   depth  cells   wires  worst path at route
                     (ps)    (ps)    (ps)           (ps)    (ps)
==================== ======= ======= ======= ====== ======= ====== =========================
Lane accumulate      +55.2   +77.2   +98.0   18     675.1   6.8    lane 1 total, (51, 44)
                                                                   to (73, 43)
Lane product         -47.3   +18.0   +25.4   12     795.2   5.1    lane 7 count to m1_sum,
                                                                   (106, 117) to (113, 110)
Package sample       -41.1   +48.6   +51.1   23     770.0   4.1    pair_sum to pkg_sample,
                                                                   (107, 48) to (92, 47)
Package average      +4.1    +41.7   +49.6   23     797.0   6.5    pkg_sample to pkg_accum,
                                                                   (160, 44) to (175, 19)
Domain average       +21.7   +22.2   +48.5   15     757.7   2.8    domain_avg to dom_accum,
                                                                   (149, 37) to (151, 31)
Throttle step-down   -22.3   +18.7   +59.5   20     771.8   4.0    k_pkg_now to step_down,
                                                                   (181, 50) to (164, 68)
``vreg_ready``       +31.8   +6.9    +48.4   10     314.1   5.2    pin (193, 100) to
                                                                   code_down (175, 97)
North in, counters   +134.1  +56.1   +25.2   4      149.9   1.4    ``evt_count[143]`` (73,
                                                                   129) to evt_q (53, 127)
North in, idle       +69.8   +15.4   +8.8    3      164.1   7.3    ``idle_pgate_ack[3]`` (69,
                                                                   129) to request (129, 113)
North outputs        +79.3   +53.2   +78.2   2      139.9   14.4   request (129, 118) to
                                                                   ``idle_pgate_req[1]``
East outputs         +145.2  +115.2  +121.3  2      110.1   2.2    sent_point (177, 78) to
                                                                   ``vf_index[4]``
Into macros          +244.1  +271.8  +288.7  5      471.6   23.5   telemetry word (148, 2)
                                                                   to telemetry RAM 0
Out of macros        +171.1  +245.4  +207.4  5      439.7   17.1   weight RAM 6 to the ring
                                                                   read word (82, 80)
``ring_clk``         +2155   +2137   +2138   2      128.4   1.5    ring node to
                                                                   ``ring_out_data[6]``
Crossings, bounded   +688.9  +684.2  +670.1  2      179.8   5.0    held response to result
==================== ======= ======= ======= ====== ======= ====== =========================

In mbist the macro classes read +280.5, +242.1 and +210.4 ps into the
macros and the same as func out of them, so every macro path keeps well
over the 60 ps that the targets ask. Hold at the fast corner after global
route is +12.2 ps, at ``idle_clkstop_ack[6]`` into its ``ack_q`` register.
The north idle inputs hold eight of the nine worst hold endpoints and
``vreg_ready`` the ninth.

The synthesis at 1.0 ns cut the lanes' accumulate from 33 levels in the
1.0 netlist to 18. The classes that stay tight are the ports, whose cells
are few but whose budgets are fixed. A north input has 320 ps inside the
block less the uncertainty and setup. The worst idle path spends 171 ps of
it in three RVT cells, two of them buffers over the 60 um from its pin at
x = 69 um to the idle sequencers, which the placer put in the north-east
around x = 130 to 145 um. ``vreg_ready`` enters at the east edge next to the
command channel, and its ten levels are SLVT already. The lanes sit
between the weight memories, the limiter and its tables on the east side
around (155, 65), and the thermal and ring logic in the south-east corner.

.. image:: ../doc/layout-1g-trial.png
   :width: 640
   :alt: Trial placement at 1.0 ns after global route: the two rows of
         eight memories in the west, the two table memories in the east,
         logic around them, and the 21 reserved M7 bands

Utilization and routing
-----------------------

The first placement fills 52.7 % of the frozen outline, inside the 1.x
window of 52 plus or minus 1. The tree and the repairs add 1.4 points
(54.1 % at global route). Global route converged to no overflow at both
periods, and 2.3 % of the die stays above what detailed routing can fill.
The router names as tightest the area (26, 8) to (29, 10) um over the
west edge of ``g_telem[1]``, at 120 % of what detailed routing can fill.
The route probe on the placement, which runs without the flow's M6
setting, left 27 gcells over, all on M6 over the south memory row (16 of
them at x = 80 to 100 um, y below 20 um).

The congestion map (``make pmc-1g-congestion``) is drawn from the global
route's guides by ``scripts/congestion_map.py``. For each gcell and signal
layer it counts the nets whose guide crosses the gcell edge in the layer's
direction, and divides by the tracks that the router left free there: its
capacity less the macro blockages, the M7 bands and the flow's reserves
(25 %, 10 % on M6). Capacity and usage come from the gcell grid that the
router saved in ``5_1_grt.odb`` (``flow/congestion_map.tcl``). The wire
counts per layer agree with the router's demand within 1 % (M6 128,597
against 129,111) and the free tracks with its derated resources within
0.5 %. The upper panel shows the worst layer of each gcell, the lower one
M6. No gcell is above 100 %, and 4.3 % of the gcells are full on some
layer. Most of those (1,657) lie on M6 over the south memory row, the only
free east-west layer there, heaviest over ``g_telem[5]`` and
``g_telem[6]`` (x = 100 to 120 um, y below 20 um) and then over
``g_telem[3]`` and ``g_telem[4]`` (x = 62 to 80 um). The router's tightest
area is full on M6 as well, with 8 wires on 8 free tracks in each gcell,
but the map does not set it above the rest of the row. The other full
gcells lie on M4 and M2 in the channel between the memory rows (x = 90 to
130 um, y = 40 to 50 um) and on M3 and M7 beside the table memories
(x = 140 to 160 um). The map's 100 % is the global router's capacity,
so its 4.3 % full is not the same measure as the 2.3 % above what detailed
routing can fill.

.. image:: ../doc/congestion-1g-trial.png
   :width: 560
   :alt: Congestion map of the trial's global route, worst layer per gcell
         above and M6 below, from 0 to 100 % of the free tracks, memories
         outlined; the M6 rows over the south memories are full


To find the utilization that the outline can carry, the global route
database was grown by buffers (BUFx4) on its nets, each beside the driver,
and routed again (``flow/utilization_sweep.tcl``):

============= ================ ======================== ===================
Utilization   Buffers added    Overflow at the end      Die above capacity
============= ================ ======================== ===================
54.1 %        none (trial)     0                        2.3 %
56.0 %        4,614            0                        2.4 %
58.0 %        9,502            0 (3 tracks left)        2.4 %
60.0 %        14,390           1 gcell                  2.6 %
62.0 %        19,278           0 (1 track left)         2.5 %
============= ================ ======================== ===================

The share of the die above capacity hardly moves with utilization, since it
comes from M6 over the memories, the only east-west layer there. The sweep
adds short nets only, so it understates the growth of real repair, and
detailed routing was not run on any step. We therefore propose a ceiling of
58 % at the first placement for 2.0 (DR-26): global route stayed clean to
62 %, and the trial's 1.4 points of growth from placement to route fit
inside that with room for the closing work below.

IR drop
-------

The early sign-off run does not run the ir check, so the estimate comes
from the flow's own analysis (``flow/ir_estimate.tcl``). It takes the
typical corner at 0.70 V, each macro at the power that the 2.0 limits give
(1.5 mW per 256x32, 0.625 mW per 64x28, 25.25 mW for all 18), the
standard cells at the timer's power with every input toggling at a tenth
of the ``clk`` rate, and each rail fed over its top straps. On the same
terms with the 1.x figures it reads the release 1.0 databases too, so that
its figure can be set beside the sign-off one.

========================================= ========== ============ ============
Database                                  Power      VDD drop     VSS drop
========================================= ========== ============ ============
1.0 final, 1.25 ns, 1.x macros            77.3 mW    1.47 %       1.44 %
1.0 after the tree, 1.25 ns, 1.x macros   76.8 mW    1.49 %       1.59 %
Trial after the tree, 1.0 ns, 2.0 macros  95.0 mW    2.01 %       1.88 %
========================================= ========== ============ ============

Sign-off read 2.07 % for release 1.0 at its workload power of 72.2 mW,
1.41 times the flow's figure on the same database. Scaled by that ratio the
trial comes to about 2.8 % against the limit of 3 %. The placed database
gives a higher VSS figure (2.54 %) only because its ideal clock net puts
the whole clock power on one driver, so it is not used.

Floorplan check
---------------

The first trial failed the floorplan check of 1.x, though not on its
utilization::

  check_floorplan: utilization 52.7%, target 52% +- 1.0
  check_floorplan: FAIL scan chain 7 does not end at scan_out[7]
  check_floorplan: scan chains: 1130 1130 1130 1130 1130 1130 1130 203 flip-flops, 9040 stitched in all
  check_floorplan: FAIL scan chain lengths 203 to 1130 differ by more than 10%

The chains were stitched correctly (1,130 flip-flops in each). The
placement repair at 1.0 ns sized the inverter that drives ``vf_index[33]``
from ``u_vf_command.sent_point[33]``, whose QN also carries chain 7, to
``CKINVDCx16_ASAP7_75t_L``. The check traced a chain only through cells
named BUF, INV, HB, DHL or DLL, so it stopped there after 203 flip-flops.
It now traces through clock inverters as well (a wider trace, so every 1.x
result stands), and the same placed DEF passes::

  check_floorplan: utilization 52.7%, target 52% +- 1.0
  check_floorplan: M7 reservation: 21 bands, 1008 of 3020 tracks (33.4%)
  check_floorplan: scan chains: 1130 1130 1130 1130 1130 1130 1130 1130 flip-flops, 9040 stitched in all
  check_floorplan: pass, build/pmc_1g/placed.def

Early sign-off
--------------

``signoff run signoff/pmc_1g.toml --early build/pmc_1g/placed.def -j 4``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 8 s
  PASS  exceptions   3 of 3 items passed, 279 s
  PASS  constrained  33 of 33 items passed, 279 s
  PASS  sdc          39 of 39 items passed, 280 s
  figures: timed_endpoints=75945 exceptions=30 excepted_endpoints=680 max_delays_ns=1
  SIGNOFF PARTIAL pmc_1g (not signed off): 5 passed

The same run of ``pmc`` on the scratch 1.0 placement gave SIGNOFF PARTIAL
with the same five checks passed.

Once the trial's source took both thermal patches, the function and size
checks of ``pmc_1g`` were run as well, the bench at 1.0 ns with the change
of run 21 (``signoff run signoff/pmc_1g.toml --only lock,design,bench`` and
``--only size``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 14 s
  PASS  bench        16 of 16 items passed, 65 s
  figures: bench_estimate_cycles=8 bench_close_to_command_cycles=28 bench_mbist_cycles=7685
  PASS  size         2 of 2 items passed, 23 s
          pass cells: 43837 cells (at most 96000), buffers and ties aside; 96000 planned

The size check holds the synthesized count to 96,000 itself, since the
2.0 limits set ``size_ratio = 1.0`` (DR-27).

Closing plan for 2.0
--------------------

Every class is positive at global route with estimated wires, so no class
forces an RTL change yet. The margins on the ports are thin, and sign-off
will read extracted wires and the bench's power. The levers, by class:

==================== ========== ============================================= ============
Class                Slack at   Lever                                         Expected
                     route                                                    gain
==================== ========== ============================================= ============
North in, idle       +8.8 ps    placement of the idle sequencers under        40 to 60 ps
                                their pins in the north-west, then SLVT on
                                the three RVT cells. The pin already enters
                                at the last multiplexer, so no RTL change
North in, counters   +25.2 ps   threshold, with the four RVT cells to SLVT,   30 to 50 ps
                                and ``evt_q`` kept under its pins
Lane product         +25.4 ps   threshold on the compressor's chain of nine   50 to 100 ps
                                RVT full adders, then the synthesis setting
``vreg_ready``       +48.4 ps   RTL, a late-arrival structure (both outcomes  about 250 ps
                                from registers, ``vreg_ready`` selecting at
                                the end, no port moved by a cycle, DR-22).
                                Its cone is SLVT already
Package average      +49.6 ps   threshold on its RVT adders first (20 to 40   150 to 250 ps
                                ps), then if needed carry-save accumulation
                                in the one-cycle loop (RTL)
Package sample       +51.1 ps   synthesis setting or threshold on the sum of  40 to 150 ps
                                four pair sums (23 levels)
Domain average       +48.5 ps   as the package average                        20 to 40 ps
Throttle step-down   +59.5 ps   if needed the compare of the shifted package  about 200 ps
                                level precomputed a stage earlier (RTL)
Lane accumulate      +98.0 ps   none                                          
East and north outs  +121, +78  none                                          
Macros, ring         >= +207    none (at least 60 ps asked for macros)        
==================== ========== ============================================= ============

Hold at the fast corner is the other side of the north inputs. The same
pins carry the worst setup (+8.8 ps into ``request``) and the worst hold
(+12.2 ps into ``ack_q``), so the placement lever must not add delay ahead
of the ``ack_q`` registers. The IR estimate of
about 2.8 % leaves little room for the SLVT that the levers add, so the
grid below M7 should be judged again at the first routed 2.0 database. The
utilization ceiling is 58 % at the first placement, judged again by
detailed routing.

Not run, and weak points
------------------------

Detailed routing, extraction and the full sign-off were not run, so every
slack here rests on estimated wires and the merged repair view of the
flow. The IR figure is an estimate at default activities, scaled by one
comparison with sign-off. The sweep grows the design by short nets only.
The congestion map counts one track for each net crossing a gcell
edge, without vias or wider rules, and its 100 % is the global router's
capacity. The map is drawn again at each call, outside the flow's cached
stages.
