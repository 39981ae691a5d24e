Channel mouths
==============

A global route of the placed RTL (run 2, without mouth blockages) overflowed
13 gcells, 10 of them on M6 right beside the pin edges of telemetry macros
3, 5, 6 and 7 near the south edge, where the pins of a macro escape and
the lane channel opens. We capped the cell density at the four ends of each
lane channel (8 um deep, inside the halos and short of the end caps) and
routed the same netlist again.

.. list-table::
   :header-rows: 1

   * - Mouth density
     - Overflow (gcells)
     - Tightest area
     - WNS (ps)
     - TNS (ps)
   * - 100 % (no cap)
     - 13 (M2 1, M4 2, M6 10)
     - 102 %
     - +5.4
     - 0
   * - 50 %
     - 9
     - 98 %
     - -85.3
     - -461.6
   * - 30 %
     - 1 (M6)
     - 97 %
     - -9.8
     - -11.6

The flow now uses 30%. The slack moves by tens of ps between placements
of the same netlist, all of it in the lane adder and the package average,
so it does not rank the settings.

The first try put the blockages over the end caps of the channel rows,
and detailed placement refused the fixed cells under them; the blockages
now stop two sites short of the end caps.
