Hand-off views
==============

Chip integration takes the block as a hard macro, so ``make handoff``
writes its views from the final database of run 11 into
``build/pmc/handoff/`` and checks their pins. Each timing view comes from
a session of its own with one corner loaded, because with several corners
every view gets the slow corner's clock-to-output. The timing views and
the parasitics are in the func mode (``HANDOFF_VIEWS_MODE``), which holds
``test_mode``, ``scan_en`` and ``bist_mode`` low, so these three inputs
have no arcs.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - ``pmc.gds``
     - copy of the final GDS
     - 65.6 MB
   * - ``pmc.lef``
     - abstract, 193.266 x 129.06 um, 560 signal pins (430 on M5, 130 on
       M4), VDD and VSS with 42 shapes each (24 straps on M8, 18 on M9),
       one obstruction over the die on each of M1 to M7
     - 93 kB
   * - ``pmc_slow.lib``, ``pmc_typical.lib``, ``pmc_fast.lib``
     - one cell ``pmc``, 560 pins and VDD, VSS as pg pins, 1,122 arcs and
       checks each
     - 1.55 MB each
   * - ``pmc.v``
     - netlist of the final database without taps and fill, 42,623
       instances with the 18 macros
     - 6.2 MB
   * - ``pmc_slow.spef``, ``pmc_typical.spef``, ``pmc_fast.spef``
     - 55,820 nets extracted with the platform's rules
     - 60 MB each
   * - ``pmc_func.sdc``, ``pmc_mbist.sdc``, ``pmc_shift.sdc``
     - the project's SDC as read with ``PMC_MODE`` set, written back with
       the port delays resolved to their reference pins
     - 3,071, 3,071 and 2,617 lines

The check (``scripts/check_handoff.py``) compares the ports of ``pmc`` in
the hand-off netlist with the signal pins of the LEF and of each Liberty
view, by name and direction, and wants VDD and VSS as supply pins in both::

  check_handoff: PASS 560 ports, LEF 560 signal pins and 2 supply pins, pmc_slow.lib 560 pins, pmc_typical.lib 560 pins, pmc_fast.lib 560 pins

On a copy of the LEF without ``vf_valid[3]`` it fails, as it must::

  check_handoff: FAIL LEF lacks 1 port(s): vf_valid[3]
  handoff-check-fault: the check failed on the removed pin vf_valid[3], as it must

Clock to output
---------------

The views differ by corner as they should. Here is ``clk`` to
``vf_valid[0]`` at a clock transition of 0 and the smallest load of the
table, late and early, next to the clock latency of the launching
register in the same session.

.. list-table::
   :header-rows: 1

   * - Corner
     - Late (ps)
     - Early (ps)
     - Clock latency (ps)
   * - slow
     - 402.3
     - 385.0
     - 278.2
   * - typical
     - 289.5
     - 278.0
     - 209.6
   * - fast
     - 225.4
     - 217.3
     - 170.2

Driving cell
------------

The views must not count the SDC's BUFx2 on the clock ports. A
``set_drive 0`` after the SDC does not replace it (``STA-9740, a driving
cell holds the port``), and there is no command that removes a driving
cell. The timing script therefore skips ``set_driving_cell`` while it
reads the SDC, and stops if there was none to skip. No wrapper SDC was
needed. The latency of the launching register at SS fell from 325.4 ps
to 278.2 ps with the cell left out, but the slow Liberty came out the
same as with the cell, apart from its stamp line, because the model is
indexed by the transition at the clock pin. We keep the skip so that the views stay right if the timer
changes.

Abstract
--------

The layout tool's abstract with ``-bloat_occupied_layers`` blocks every
layer over the whole die, M8, M9 and the implant layers included, and
its supply pins are the slivers that the grid builder leaves at the die
edge on M1, M2, M5, M6 and M8. That hides the straps from the chip's
grid. The script rebuilds the VDD and VSS pins from the M8 and M9 straps
in a session that is not saved, and keeps only the M1 to M7 obstructions.
The LEF and the three Liberty files read back in the layout tool as one
block with 562 pins and 7 obstructions.

Caveats
-------

* The timing model leaves out exceptions with ``-to`` or ``-through``
  (``LPN-0006``). The crossing bounds into the synchronizers of
  ``therm_temp``, ``rst_n`` and ``ring_rst_n`` become ordinary setup and
  hold checks, so the views are tighter than the block there.
* The platform's rules hold one wire model, so the three SPEF files carry
  the same wires. They differ only in the last digit of 348 coupling
  values.
* Not run: ``make handoff`` itself. The synthesis stage is out of date
  (the RTL changed after the final layout), so ``final`` would have rerun
  the whole flow. The views were built with ``make handoff-views``,
  ``handoff-check`` and ``handoff-check-fault`` on the final database as
  it stands.
* Not checked: the LEF against the GDS, the Liberty views against flat
  timing of the block, and the views in a chip-level run.
