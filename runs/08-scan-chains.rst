Scan chains
===========

The chains are stitched by an odb script in the hook after the first
global placement (``flow/scan_stitch.tcl``), before the pins are placed,
so that the pin placer already sees them. The 8,794 clk registers are cut
into eight strips of equal count from west to east. Each strip is walked
north in bands of 2.7 um over its west half and back south over its east
half, so that a chain starts and ends near the scan pins on the south
edge. The east chain takes fewer clk registers, then the lockup latch
(``scan_lockup_latch``, a DLLx1 on clk, open while clk is low) and the 218
ring_clk registers in nearest-neighbour order. A chain never ends on a
synchronizer's first stage, and the register ahead of the latch is none
either. The buffer that drove each scan_out from the tie cell now takes
the chain's last QN, and the tie cell goes. Every SE pin is on scan_en,
which repair then buffers into a tree.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flip-flops
     - 1,127
     - 1,127
     - 1,127
     - 1,127
     - 1,126
     - 1,126
     - 1,126
     - 1,126 (218 on ring_clk)
   * - Wire between them (um)
     - 2,098
     - 1,926
     - 1,942
     - 2,043
     - 2,057
     - 1,929
     - 1,801
     - 1,896

The chain check of the floorplan script first failed on the placed DEF::

  check_floorplan: FAIL scan chain 3 does not end at scan_out[3]
  check_floorplan: FAIL scan chain 5 does not end at scan_out[5]
  check_floorplan: scan chains: 1127 1127 1127 1018 1126 203 1126 1126 flip-flops, 9012 stitched in all

The chains were whole. Repair had given some busy QN outputs an inverter
tree and hung the next SI deep in it (QN, a functional inverter, then
three buffers), past the four levels that the check followed. The check
now follows buffers, inverters and latches for twelve levels and visits
each net once. It passes on the placed and on the routed DEF.

Timing with ideal clocks moved from +14.2 to -637.7 ps. The worst paths
are constraint effects of the merged view, not of the placement:

* scan_en, timed on clk, into the SE pins of the ring_clk registers: a
  250 ps window between two unrelated clocks. Sign-off times this path in
  shift alone (in func and mbist scan_en is held at 0), so the flow bounds
  it like a crossing after the clock tree (``flow/cts_finish.tcl``). The
  merged section of the constraints should carry the same bound.
* scan_out[7] from the ring_clk registers (-517.5 ps): the scan exceptions
  of the constraints match only once SI pins exist, and the placement
  reads the constraints of the floorplan. They are in force from the clock
  tree on, where the constraints are read again.

The functional paths lost up to 88 ps (-74.1 ps at
``u_limiter.step_down[0]``, lane totals), from the SI loads on QN and the
scan_en tree; repair after the clock tree recovered them (run 9).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 7)
     - After
   * - Cells after placement
     - 46,406
     - 47,677
   * - Buffers
     - 1,418
     - 1,931
   * - Utilization at placement
     - 52.0 %
     - 52.3 %
   * - WNS, ideal clocks (ps)
     - +14.2
     - -637.7 (-74.1 on functional paths)

``make equivalence`` now proves the stitched netlist of the placed design
against the RTL, with scan_en held at 0 and scan_out taken off the
reference and off the netlist's copy: equivalent in 25 s on 2 threads.
