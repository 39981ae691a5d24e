Thermal ECO: cone copy, taps and repair on the 1.0 database
===========================================================

Release 1.1 adds the thermal throttle as an ECO on the release 1.0 final
database (run 17). The patched RTL synthesized to 43,365 cells against
43,084 for 1.0, with 28 new registers: the eight hot flags on the free
``clk`` and the twenty THERM_LIMIT bits behind the register file's write
gate. The paired comparison of the two synthesized netlists found one
register whose next state differs (``u_registers.refused``); 36 more read a
new register (the 20 THERM_LIMIT and THERM_HOT bits of ``read_value`` and
the step-down and step-up flags of the eight domains). No clock-gate enable
changed. Their cones hold 2,823 cells, so the patch estimate, stated before
the first layout run, is 2,851 cells with the new registers, and the ECO
may add at most 5,702.

The read multiplexer dominates the patch: every one of the 20 changed
``read_value`` bits is a full cone over the status registers of the whole
die, and the 1,553 gates of the old cones became dead and were swept.

Runs
----

All figures below are from the ECO script's own timing in the flow's merged
view (extracted wires, slow corner) unless marked as sign-off. The merged
view leaves ``scan_en`` free, so its worst ``ring_clk`` setup (-769 ps,
``scan_en`` into the ring node's SE pins) and an SE path at -0.5 ps into a
lane's clock gate stand in 1.0's own database as well and are not
functional paths; sign-off times them with ``scan_en`` held in every mode.

======================================================= ========== ========== ===========
Step                                                    clk setup  cells      note
                                                        (ps)       added
======================================================= ========== ========== ===========
A: cells at the centre of their neighbours, legalized   -103.1     not kept   887 hold
   with 1.0 locked, one repair round                                          buffers
B: global placer spreads the new cells first            -61.1      not kept   1.0 path
                                                                              at -55
C: tap buffers on 1.0 nets read by two or more patch    -76.5      not kept
   pins (853)
D: tap buffers on every 1.0 net the patch reads (1,775) -34.3      5,676      1,008 hold
   beside its driver                                                          buffers
E: two repair rounds, setup margin 10, hold margin 5    +7.3       4,684      2 cells
                                                                              moved
F: every 1.0 cell locked through the whole script       +10.5      4,688      none moved
======================================================= ========== ========== ===========

The setup column leaves out the SE path named above. Cells added come
from the script's record and the last hold repair's log at D, and from
the frozen check at E and F; A to C were not counted.

In A the legalizer moved 644 new cells by more than 12 rows, since the
read multiplexer's neighbourhood is full, and the copied multiplexer
started at -609 ps. The hold repair of the script used the flow's 15 ps
margin and added 887 buffers on 1.0 scan paths that sat between 8 and
15 ps in the merged view, which the ECO had not moved.

In B the worst path moved into 1.0 logic: ``u_limiter.dom_accum[171]`` at
-55 ps. Its start, ``u_estimator.estimate[22]``, had one load before the
ECO and now also drove a copied read-multiplexer gate across the die::

  before  1   0.6   84.9  388.5 ^ u_estimator.estimate[22]$_SDFFE_PP0P_/QN
  after   2  14.4  184.9  489.2 ^ u_estimator.estimate[22]$_SDFFE_PP0P_/QN

The fix is a tap buffer beside the driver of every 1.0 net that the patch
reads, so that a 1.0 path sees one added pin and no added wire. Tapping
only the nets with two patch loads or more (C) left such single loads in
place. With every net tapped (D) no 1.0 path was among the worst, but the
1.0 hold repair of the test view, run after the script with the flow's
15 ps margin, added 1,008 buffers, which brought the cells added to 5,676
of the 5,702 allowed.

E repairs in two rounds with the wires routed and extracted between them,
and takes setup to a 10 ps margin and hold to 5 ps in both the script and
the 1.0 test-view repair (``HOLD_SLACK_MARGIN`` set for the ECO's tree
alone). The last hold repair then added one cell.

The first frozen check of E failed placement on two 1.0 cells, ``_55013_``
and ``_55172_``, each moved by one site (0.054 um). They had been unlocked
outside the explicit legalization steps, and the repair's own legalizer
shifted them. F locks every 1.0 cell from the removal of the fillers to the
end of the script.

Sign-off of F
-------------

A partial sign-off run of ``pmc-thermal`` on F (``--only
equiv,rtl,slack,clocks,electrical,structure,crossings``, then ``frozen``)::

  PASS  structure    7 of 7 items passed
  PASS  crossings    12 of 12 items passed
  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   25 of 25 items passed
  PASS  slack        72 of 72 items passed
  PASS  clocks       32 of 32 items passed
  figures: period_ns=1.25 setup_slack_ns=0.036004 hold_slack_ns=0.009195
  figures: cells_added=4688 cells_removed=1553 cells_resized=0 cells_moved=0 nets_rerouted=10281

The worst setup is now a copied cone (``u_limiter.k_pkg_now[3]`` to
``u_limiter.step_down[5]``, +36.0 ps at SS), against +84.6 ps in 1.0. The
worst hold, +9.2 ps at FF, is a 1.0 scan path in the limiter
(``pkg_avg[72]`` to ``pkg_avg[71]``/SI; the worst hold of 1.0 was
+15.9 ps). It stays above the 5 ps margin and was not repaired.

Clock connection: seven hot flags went on a new leaf buffer beside
``clknet_leaf_358_clk`` and one on ``clknet_leaf_360_clk``; the twenty
THERM_LIMIT flops went on three new leaf buffers under the
write gate's tree, driven from its root net. Scan: the 28 flops went into
chains 4 and 5, which now hold 1,135 and 1,145 flops against 1,126 to 1,127
for the others (within 10 %).

Not run here: the whole sign-off, the hand-off views and the DRC deck,
which run 19 covers from a clean checkout.

Where the patch went
--------------------

.. image:: ../doc/layout-eco-1.1.png
   :width: 720
   :alt: Cells added by the thermal ECO, coloured by class, over the grey
         1.0 placement, with lines from each added net's driver to its pins

``make thermal-eco-picture`` draws the cells that the final 1.1 DEF has and
the 1.0 DEF lacks (fillers, decaps and taps left out), classed from the
ECO's record: 2,823 copied cone cells, 1,775 tap buffers, 28 new flops, 4
new clock leaf buffers and 58 repair buffers (20 hold, 38 load and slew).
The copied read multiplexer and limiter cones fill the east region, from
the top right down the east side, with a strip along the channel between
the two macro rows. The tap buffers sit beside their 1.0 drivers, most
around the cones and some out in the west and south channels. The new
flops and leaf buffers lie just east of the easternmost macro column. The
dark lines are the 233 new nets that span more than 50 um: fans from the
cones to the status registers between the macros, about 140 um to the west
and south-west.

Of the 6,593 nets that hold an added cell, 4,776 are new. Their routed
length is 3.2 um at the median, 35.5 um at the 90th percentile and 221.7 um
at most (``net10613``, a load and slew buffer's net of 33 pins), 54,165 um
in all. On the 1,817 nets of 1.0 that gained a pin, the added pin is at
most 35.8 um from the driver (the root net of the register file's write
gate, where three new leaf buffers hang). The figures are those of the
picture's summary on the release 1.1 databases of run 19, which run 20
rebuilt unchanged.
