Levers at 1.0 GHz, class by class
=================================

Run 22 named a lever for each class of paths. On the layout with the 1.1.1
pins (run 23) we tried them worst class first, each in a scratch build on
8 threads, judged at global route by ``make closure-reports`` (timing by
class with the global route's wires), and took the promising ones on to
GDS and the slack, electrical and clock checks of sign-off. The settings
went to the flow as make variables (``FLOW_SETTINGS``), so each build
differs from the committed flow in that setting alone.

Idle sequencers under their pins
--------------------------------

``flow/idle_fence.tcl`` (a hook before the global placement, after the
pins are fixed) fenced each domain's ``request`` and ``ack_q`` registers
into a strip 3 um deep under that domain's six handshake pins. At the
detailed placement the idle class rose from +69.8 to +133.8 ps, but after
the tree it was +12.3 ps and at global route +5.1 ps, under the +8.8 ps it
started from, and the design's worst fell to -3.1 ps (lane product)::

  from idle_clkstop_ack[5] to g_idle[5].u_idle.request[0]
  cells BUFx2_R BUFx4_R BUFx4_R BUFx2_R AO332x1_L, span 11.4 um

With the registers beside the pins, hold repair at the fast corner padded
the pin's net with buffers that sit on the setup path too, so the wire
saved came back as buffer delay. The fence was dropped and is not in the
flow. This lever was measured on the layout of run 22's pins; the script
stays in the repository, and a build takes it with::

  make closure-reports FLOW_SETTINGS="PRE_GLOBAL_PLACE_TCL=$PWD/flow/idle_fence.tcl \
    PMC_IDLE_FENCE_DEPTH=3.0 PMC_IDLE_FENCE_MARGIN=2.0"

Repair margins
--------------

The threshold levers of run 22 (SLVT on the counters' input cones, the
lane compressor and the averages) are what the repair does when it is
asked for slack: its moves include sizing and threshold swaps on the
critical cones. We set its setup margin to 40 ps, about the step from
estimated to extracted wires that run 22 expected, and tried a hold
margin of 10 ps beside the 15 ps of 1.x. Worst slack by class at SS,
global route, func:

====================== =========== ============ ============ ============
Class                  1.x         setup 40     setup 40,    lever
                       settings                 hold 10      gain
====================== =========== ============ ============ ============
North in, idle         +22.1       +36.2        +42.3        +20.2
North in, counters     +44.9       +36.2        +37.3        -7.6
Lane product           +15.4       +58.6        +53.6        +38.2
``vreg_ready``         +20.6       +56.7        +55.3        +34.7
Package average        +25.4       +72.6        +55.6        +30.2
Package sample         +32.5       +63.8        +63.8        +31.3
Domain average         +19.3       +65.5        +60.1        +40.8
Throttle step-down     +13.1       +74.5        +60.8        +47.7
Macros (in, out)       +269, +227  +258, +149   +262, +167
Design                 +13.1       +36.2        +37.3        +24.2
Hold at FF             +11.1       +13.2        +8.4
SLVT at route          3.0 %       6.0 %        5.9 %
====================== =========== ============ ============ ============

At global route every class but the counters gains 20 to 48 ps. The
sign-off figures of the same layouts, routed and extracted:

====================== =========== ============ ============
Sign-off, func         1.x         setup 40     setup 40,
                       settings                 hold 10
====================== =========== ============ ============
Setup at SS            +15.0 ps    +11.7 ps     +17.9 ps
Setup at TT            +109.5 ps   +106.8 ps    +107.0 ps
Hold at FF             +17.0 ps    +14.9 ps     +12.4 ps
====================== =========== ============ ============

The gain shrinks to a few picoseconds at sign-off, because the worst
paths there are north inputs carrying hold buffers that sign-off does
not need. In the layout with both margins the worst setup path is::

  idle_clkstop_ack[3] -> hold12819 (HB1xp67) -> input290 -> AO332x1 -> hold11873 -> g_idle[3].u_idle.request[0]
  setup +17.9 ps at SS

and on the 1.x layout ``evt_count[15]`` into ``g_counters[0]...evt_q[15]``
carries four hold buffers while sign-off reads +46.2 ps of hold on it at
FF. On the layout with both margins we followed the two buffers of the
worst path through the saved databases: ``hold11873`` comes from the
repair at global route, and ``hold12819`` from the hold repair on the
routed database (``flow/eco.tcl``). Timed from the routed database before
that repair, with its extracted wires and the flow's own constraints, the
path has +22.8 ps of hold at FF and +70.0 ps at SS, and ``ack_q[0]`` on
the same pin +25.1 ps, all over the 10 ps margin, so these buffers are not
needed on the extracted wires. Both repairs run inside a global route (the
routed-database repair opens an incremental one before it repairs), and
we think they time the global route's estimated wires, not the
extraction; we did not confirm which wires each repair timed.

The reference for the port budgets is not the cause: we first suspected
that the flow, which times the slow and the fast corner in one session,
picks another reference register than sign-off does at each corner, but on
the final layout the flow's reference and sign-off's fast-corner reference
arrive within 0.2 ps of each other at FF. Timing the hold repairs on the
extracted wires is the next lever for these classes, and was not tried: it
would lift the worst path by up to the 44 ps of ``hold12819``, but
``vreg_ready`` (+19.7 ps on the extracted layout) would then set the
worst setup.

We kept both margins (commit 1481186): the best sign-off setup of the
three, every class with 20 ps or more in hand at global route, and hold
at FF still 12.4 ps, which leaves the 4 to 6 ps that flat timing at the top
takes from a block's hold. The synthesis setting was not tried, and no
RTL change was made, since no class was short after these levers.

The placement's own repair reads the same margins, and the placement
stages did not hash ``flow/backend.mk``: a build that kept its placement
would have differed from a clean one. Every stage now hashes it
(commit 14c4d09).

Not run
-------

The full sign-off of these scratch layouts (only slack, electrical and
clocks). The synthesis setting as a lever. The fence with the relaxed
hold margin. The fence was measured with the pins of run 22, the margins
with the pins of 1.1.1.
