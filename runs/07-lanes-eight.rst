Eight lanes
===========

Run 4 counted 38,639, 40,544 and 44,343 cells at two, four and eight
lanes, all below the planned 48,000. Eight lanes come nearest, so the
package now sets LANES to 8. Each lane then serves one domain, an estimate
takes 8 slots, and the estimates are ready at edge 14 after the boundary
instead of 22, which leaves the close-to-command latency 8 cycles further
inside its limit of 40.

``make ci-flow`` from the same settings as run 6:

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES 4 (run 6)
     - LANES 8
   * - Cells after synthesis
     - 39,834
     - 43,066
   * - Cells after placement
     - 42,988
     - 46,406
   * - Logic area after placement (um2)
     - 6,492
     - 7,037
   * - SLVT share after placement
     - 2.2 %
     - 6.2 %
   * - Utilization at placement
     - 52.2 %
     - 52.0 %
   * - WNS, ideal clocks, SS (ps)
     - +15.1
     - +14.2

The worst paths are in the limiter's domain average update and its pair
sums. The floorplan check passes and fails as before on the moved-macro
DEF. Not run: clock tree, routing, hold.
