Equivalence of the synthesized netlist
======================================

``make equivalence`` proves the synthesized netlist against a reference written
from the RTL, with the 18 macros compared at their pins.

The first job named the two clocks but no reset, and let an x of the
reference stand for one fixed value. After 8.5 minutes on 4 threads it
ended without an answer: with no reset the checker found no relation
between the registers of the two designs.

The reference holds x from indexes past an end and from constants, so the
job now takes such an x as a don't care, and it names both resets (rst_n
and ring_rst_n low), held for 8 cycles. The same netlist was then proved
equivalent in 12 s, and the netlist of run 6 in 17 s. The checker's lines
are kept in ``tools/log_excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Time
   * - clocks only, x as a value
     - no answer
     - 8.5 min
   * - clocks and resets, x as don't care
     - equivalent
     - 12 s

Not covered: glitches on clocks and resets (two clocks, so the control rule
is off), and the scan swap, which happens after the floorplan. Once the
chains are stitched the job holds scan_en at 0.
