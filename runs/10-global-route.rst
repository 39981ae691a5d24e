Global route overflow
=====================

The first global route of the clock-tree database ended with 22 gcell
edges one track over the adjusted capacity, which keeps a reserve of 25%
on every layer for the detailed router. All of them still had free
tracks, and the tightest area, (134.5, 52.4) to (136.8, 54.7) um, asked
for 105% of what detailed routing can fill. The router's own lines are
in the tools' log excerpts.

Fourteen of them lay in the row channel over the column of domain 7
(x 134 to 141 um, y 45 to 53 um), where the east-west wires between the
limiter and the lanes pass between the two macro rows, and where the
placer had spilled limiter logic. A density cap of 40% over that end of
the row channel (``PMC_ROW_CHANNEL_DENSITY`` in ``flow/floorplan.tcl``)
cleared it. The 16 edges left were all on M6 over the memories near
their pin edges, where M6 is the only free east-west layer and no cell
pin needs its reserve. The reserve of M6 at global route is now 10%
(``flow/grt_layers.tcl``); the placer keeps the platform's setting.

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over capacity
     - Where
     - WNS after repair (ps)
   * - none
     - 22
     - row channel, domain 7 (14); memory pin edges (8)
     - +36.6
   * - row channel end capped at 40 %
     - 16
     - M6 over telemetry macros 5, 6 and 7
     - 
   * - and M6 reserve 15 %
     - 2
     - M6 over the edges of macros 7
     - 
   * - and M6 reserve 10 %
     - 0
     - 
     - +50.1

The tightest area then reads 120% of what detailed routing can fill, at
the pin edge of telemetry macro 7; detailed routing ended there with no
violation (run 11).
