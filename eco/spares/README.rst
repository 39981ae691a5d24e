Spare cells of release 2.1
==========================

Release 2.1 is the 2.0 layout with clusters of spare cells on free sites,
so that a later fix can be made in the metal masks alone. ``make spares``
takes the 2.0 database after its routed ECO and before fill
(``6_0_eco.odb``), runs ``spares.tcl`` on a copy in
``build/pmc_1g-spares``, and finishes it like 2.0: final report, GDS merge,
``final.def`` and ``final.gds``. The ECO saves a database after each step:

.. list-table::
   :header-rows: 1

   * - Database
     - State
   * - ``6_1_spares_placed.odb``
     - clusters placed and tied, tie nets not yet routed
   * - ``6_2_spares_routed.odb``
     - tie nets routed, no fill
   * - ``6_1_fill.odb``
     - filled, the input of the finish

A cluster holds the cells of ``types.txt``: two each of INVx2, BUFx2,
NAND2x1 and NOR2x1, one each of AOI22x1, OAI22x1, XOR2x2 and DFFHQNx1,
and a tie-high and a tie-low cell, all RVT. The clusters stand on a
diamond lattice of 10 um pitch (``PMC_SPARE_PITCH``), and each cell takes
the free site nearest its cluster's centre, within 4 um of it
(``PMC_SPARE_SEARCH``). No cell goes into a macro halo or a partial
blockage (the channel mouths and the east end of the row channel), and no
2.0 cell moves. Where a lattice point has no room, sites that are left
further than 18.5 um from a spare of some type (``PMC_SPARE_REACH``, 20 um
less the spacing of the sample points) get a cluster of their own.

Every spare input is on its cluster's tie net (``spare_cK_lo`` for the
inverters, buffers, NOR2, OAI22, XOR2 and the flip-flop's clock and data,
``spare_cK_hi`` for NAND2 and AOI22), and every output is open, so no
spare toggles and neither clock tree changes. Spares are named
``spare_cK_TYPEI``, cluster K, index I, and are on no scan chain.

``make spare-check`` holds the layout to this, and the specification
(Release 2.1: spare cells) derives the pitch and the mix.
