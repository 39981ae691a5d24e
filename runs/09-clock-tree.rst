Clock tree
==========

The tree is built on the placed, stitched design, with clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``), LVT buffers (x4, x8,
x12), leaf clusters of 24 and a skew limit of 25 ps. The 18 memories are
taken off clk before the tree (``flow/cts_prepare.tcl``), so that no tree
of their own is built. After the tree the constraints are read again with
the tree in place, so that the port delays count from the mean clock
arrival, and setup and hold are repaired at both corners with 15 ps of
hold margin (``flow/cts_finish.tcl``).

At first each memory was hung on the leaf net of the nearest register on
clk. The full sign-off run of that layout failed the clock slew::

  fail slew/func/TT: 140.91 ps (at most 60), g_telem[0].u_collar.bist_addr_q[1]$_SDFF_PP0_/CLK; 130 of 9013 pins over

The 130 pins were the registers of the leaves that carried memories, two
of them on one leaf in the channel of slice 0. Their edges were slow and
late, which also spread the tree by 67 ps and cost hold buffers. Each
memory now gets its own copy of that leaf's buffer, driven from the same
net, so it arrives with the leaf and loads nothing else.

.. list-table::
   :header-rows: 1

   * - Figure
     - Memories on leaf nets
     - Memories on leaf copies
   * - Setup before repair, estimate (ps)
     - -109.5
     - -48.1
   * - Hold before repair, estimate (ps)
     - -86.2
     - -24.5
   * - Setup, hold after repair (ps)
     - +35.3, +14.9
     - +46.9, +14.9
   * - Hold buffers
     - 3,079
     - 2,137
   * - clk registers, slow, extracted (ps)
     - 303.2 to 370.5, mean 312.2
     - 297.0 to 317.0, mean 307.2
   * - Memories, slow, extracted (ps)
     - 323.9 to 378.4, mean 344.9
     - 313.4 to 327.1, mean 319.8

Nearly all hold misses were scan paths, QN into the next SI.

Insertion delay and spread by clock and corner on the routed design with
extracted wires (``make final`` writes ``checks/clock_final.txt``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - clk, slow
     - 8,794 registers
     - 297.0
     - 307.2
     - 317.0
     - 20.0
   * - clk, slow
     - 18 memories
     - 313.4
     - 319.8
     - 327.1
     - 13.7
   * - ring_clk, slow
     - 218 registers
     - 123.4
     - 125.0
     - 126.7
     - 3.4
   * - clk, fast
     - 8,794 registers
     - 168.5
     - 177.3
     - 182.2
     - 13.7
   * - clk, fast
     - 18 memories
     - 180.6
     - 183.5
     - 187.2
     - 6.6
   * - ring_clk, fast
     - 218 registers
     - 65.1
     - 66.6
     - 68.3
     - 3.2

Not tried: hanging each memory beside a register that feeds it, which the
collar's input logic hides from a search of direct drivers.
