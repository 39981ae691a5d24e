Flow on the stub netlist
========================

Before the RTL synthesized we built the flow on a stub of our own, kept
outside the repository: the real top ports, the 18 macros at their final
instance paths under collars, and about 48,000 cells of counters, lanes,
averages and a register file around them, with a temporary SDC (clk 1250 ps,
ring_clk 4000 ps). ``make ci-flow`` runs synthesis, floorplan, taps, power
grid, pins, global and detailed placement, the CI checks, the placed DEF and
both floorplan checks in 64 s on 4 threads.

What the first runs showed
--------------------------

* The outline sized for 52% on the synthesized cells gave 53.5% at the
  first placement, because taps, port buffers and the timing repairs of
  the placement add about 5% to the cell area. The outline now counts the
  cell area with ``PMC_CELL_GROWTH = 1.05``.
* A cell inside a macro halo after global placement is not yet legal, so
  the checks read the detailed placement, which costs 9 s more.
* ``check_setup`` lists the open SE and SI pins of the swapped scan
  flip-flops as unconstrained endpoints. The CI check counts pins without
  a net on scan cells apart, until the chains are stitched.
* The power grid check fails on a global placement (cells are off their
  rows); on the detailed placement both nets are whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Outline (um)
     - 198.3 x 132.3
     - 201.2 x 133.9
   * - Utilization at placement
     - 53.5 %
     - 52.2 %
   * - SLVT share after placement
     - 2.0 %
     - 2.1 %
   * - WNS, ideal clocks, SS (ps)
     - +56 (global placement)
     - +27.4 (detailed placement)

Not checked: hold, routing, the IR drop of the grid.
