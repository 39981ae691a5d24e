Cell counts by lane count
=========================

The same RTL synthesized with LANES set to 2, 4 and 8 in a copy of the
package, same constraints and settings. Area is that of the logic cells;
the macros add 5,794 um2 in each case.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flip-flops
     - Logic area (um2)
     - Synthesis slack (ps)
   * - 2
     - 38,639
     - 8,123
     - 5,308
     - +6
   * - 4
     - 40,544
     - 8,400
     - 5,574
     - 0
   * - 8
     - 44,343
     - 8,946
     - 6,089
     - +2

Every count stays under the planned 48,000 cells. At 52% the outline
would be about 186 x 124, 189 x 126 and 193 x 128 um, all of which hold
the two macro rows, the 18 um lane channels and a north band over 25 um.
The slack is the synthesis estimate with the layout's wires.
