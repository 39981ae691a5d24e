Own checks on the final layout
==============================

The targets that the sign-off command does not measure now have checks of
their own in ``scripts/checks.mk``, each printing one PASS or FAIL line per
item and failing on anything it cannot read. ``make own-checks`` runs them
on the final database and its netlist (``6_final.odb``, ``6_final.v``),
``make own-checks OWN_FROM=placed`` on the detailed placement, and
``make own-checks-fault`` runs each one on a bad input built by a generator
in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Bad input
   * - ``macro-paths``
     - worst setup path into and out of each of the 18 macros at SS, in
       func and mbist, at least 60 ps (the specification, section Timing
       budgets)
     - 60 buffers before address bit 0 of weight macro 3
   * - ``scan-shift``
     - a random pattern shifted through all eight chains in Verilator comes
       out after exactly the chain's length and with its inversion, every
       scan flip-flop is in a chain, lengths within 10%
     - chain 2 with one scan enable tied low, one flip-flop of chain 5 left
       out
   * - ``reset-check``
     - four-state simulation with the kit's cell models: both resets low for
       16 clk cycles from an unknown state, then 400 cycles with idle
       inputs, no control output unknown
     - the register behind ``bist_done`` without its reset
   * - ``slvt-share``
     - the flow's cell report on the final database, which stops over 32%
     - every second RVT or LVT cell swapped for its SLVT twin
   * - ``utilization-fault``
     - the floorplan check, which already fails off 52% +- 1 at the first
       placement
     - a copy of every eighth placed cell added

The constraints set no ``set_max_transition -clock_path``, so there is no
clock-path slew check of our own.

Results
-------

On the final database the macro paths keep at least 392 ps, the chains
shift and every figure is within its limit, but the reset check fails::

  reset_check: scan_out is 00000000x1111111 in cycle 1 after release
  reset_check: FAIL scan_out unknown from cycle 1 after release

Chain 7 ends on ``u_ring_bridge.held_wdata[25]``, a ring_clk register with
an enable and no reset, which holds its unknown value until the first ring
write. With scan_en low it drives ``scan_out[7]`` directly. The other seven
chains end on registers that are known after reset. The fix belongs to the
stitcher: chain 7 must end on a ring_clk register with a reset, as the
other chains happen to do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched placement
     - Final
   * - Parasitics, clocks
     - placement estimate, ideal
     - extracted, propagated
   * - Worst path into a macro, func / mbist (ps)
     - 464.6 / 434.2
     - 520.2 / 392.0
   * - Worst path out of a macro, func / mbist (ps)
     - 411.0 / 411.0
     - 454.6 / 454.6
   * - Chain lengths, shifted
     - 1,127 (0 to 3), 1,126 (4 to 7)
     - 1,127 (0 to 3), 1,126 (4 to 7)
   * - Control outputs unknown after reset
     - ``scan_out[7]``
     - ``scan_out[7]``
   * - SLVT share of the logic cells
     - 3.8 % of 47,866
     - 2.4 % of 53,428

The worst final paths are the write data of telemetry macro 0 in mbist
(``wd_in[28]``, 392.0 ps) and the telemetry read data into
``u_telemetry.ring_rdata[16]`` (454.6 ps). The macro figures rest on the
typical-only macro views and are estimates.

Faults
------

Every check failed on its bad input, on the planted fault::

  macro_paths: FAIL func into g_weight[3].u_collar.g_sram.u_sram.u_ram: -833.0 ps at ...addr_in[0]
  scan_shift: FAIL chain 2: the pattern never comes out of scan_out[2]
  scan_shift: FAIL the chains hold 9011 of 9012 scan flops, 1 in none, first \u_registers.memory_addr[5]$_SDFFE_PP0P_
  reset_check: FAIL bist_done unknown from cycle 1 after release
  slvt_share: FAIL [ERROR FLW-0920] SLVT cells are 51.2% of the logic cells, over 32%
  check_floorplan: FAIL utilization 55.9% is off the target of 52%

Two faults of the checks themselves showed on the way. The first chain
trace followed four buffers, as the floorplan check did, and lost chains 2
and 4 where repair had hung the next scan input eight levels deep in a
functional buffer tree. It now follows up to 32 levels. The layout tool's
``extract_parasitics`` leaves timing without wires until the SPEF is
written and read back, which first gave the worst macro slacks 180 to
270 ps too high, so the timing check now does that round trip.

Not checked
-----------

The timing check uses its own extraction rather than the sign-off SPEF,
which ``OWN_SPEF`` can name once a sign-off run has written one. The bad
database of the timing check has its wires removed, so that fault runs on
placement estimates. The scan shift runs both clocks in phase without
delays, so it says nothing of hold in shift. The reset check covers one
power-on reset with the acknowledges low, not a reset of one domain alone.
