PMC integration notes
=====================

The PMC is hardened as one flat block, ``pmc``, of 193.266 x 129.060 um
(3:2, east-west long). Its ports, registers and behaviour are in the PMC
interface document. This note gives what the SoC's floorplan, power grid,
timing and test program need. Figures are those of the routed block of
run 15 (``runs/15-signoff.rst``); every figure that rests on the SRAM macros'
typical-only views is an estimate.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``evt_count`` and the idle handshakes, each domain's bits over its own
       slice, domains 0 to 7 from west to east
   * - east
     - ``vf_index``, ``vf_ratio``, ``vf_valid``, ``vreg_cmd``, ``vreg_valid``,
       ``vreg_ready``
   * - south
     - in the east region only: ring pins and ``ring_clk`` at its west end,
       ``clk`` in its middle, thermal, reset, scan and BIST pins
   * - west
     - none

Horizontal pin edges use M4 and vertical ones M5. Signals inside the block
route on M2 to M7.

Power
-----

VDD and VSS are brought out as M9 straps, which the SoC grid joins at M9.
M8 straps lie under them, over M6 straps of the same net. The block's own
static IR drop at the workload's power (72.2 mW, of which 61.3 mW is the
estimated macro power: 1.2 mW for each 256x32 and 0.5 mW for each 64x28
macro) is 2.07 % with ideal supplies on its M9 pins. The requirement of 3 %
per rail is shared with the SoC grid above, since the drops add: the SoC
grid may drop at most 0.9 % between its bumps and these pins.

Reserved M7 tracks
------------------

M7 carries no power in the block. One third of its tracks is left free for
the SoC fabric buses, in 21 vertical bands over the full height of the
block, each 48 tracks wide (the track pitch is 0.064 um from x = 0.016 um).
The block puts no M7 shape inside a band. The bands, in um from the west
edge, are:

.. list-table::
   :header-rows: 1

   * - Band
     - x from
     - x to
   * - 0 to 20
     - 3.056 + 9.216 n
     - 6.128 + 9.216 n

The same list, band by band, is written by ``make floorplan`` and kept in
``runs/m7_reserved_bands.txt``.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``ring_clk`` at 250 MHz, asynchronous to each
other. In scan shift both run at 100 MHz, in phase. The ``clk`` tree has a
mean insertion delay of 285 ps at the slow corner and 24 ps of skew at the
registers; the macros' clock pins hang on the register tree. Port budgets
count from the mean clock arrival, so the SoC balances its own flops
against the block's ``clk`` pin plus 285 ps at the slow corner.

Both resets are asserted and released asynchronously at the pins and
synchronized inside. Each must stay low for at least 16 ``clk`` cycles and
at least 4 ``ring_clk`` cycles, with both clocks running. A power-on reset
asserts both together: only then do the idle requests take the values of
their acknowledges.

Timing constraints
------------------

``constraints/pmc.sdc`` gives each mode when read with the Tcl or
environment variable ``PMC_MODE`` set to ``func``, ``mbist`` or ``shift``
(without it, the merged view that the flow uses). Every crossing and
asynchronous input has a ``set_max_delay`` bound with a written reason.
The test pins that the requirements leave open are budgeted at half a
``clk`` period (625 ps) in func and mbist and at 5 ns in shift.

Memory BIST
-----------

1. Hold ``bist_mode`` at 1 (the limiter stops, and ring access to the
   memories answers ERROR).
2. Give ``bist_start`` a rising edge.
3. Wait for ``bist_done``: 7,685 ``clk`` cycles from the start edge, at
   most 9,000.
4. ``bist_fail`` is 1 if any memory failed. BIST_RESULT (register 0x0060)
   gives one bit per memory: 0 to 7 weights, 8 to 15 telemetry, 16 table A
   and 17 table B, and can be read over the ring during and after the run.

March C- clears every memory, so the weights and tables must be loaded
again after BIST.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, with 1,126 or 1,127
flops each. Shift with ``test_mode`` = 1 and ``scan_en`` = 1 and both clocks
at 100 MHz in phase. ASAP7's scan flop has only an inverting output, so
every chain inverts from flop to flop; a pattern comes out after exactly
the chain's length in cycles, with the polarity of the chain's length. The
218 ``ring_clk`` flops sit at the end of chain 7 behind the lockup latch
``scan_lockup_latch``. ``test_mode`` bypasses the reset synchronizers and
makes every memory's read data come from a register that captures the XOR
of the memory's inputs, so the memories are transparent to capture. The
chain order is written by the flow to ``scan_chains.txt`` in the build's
reports.

Hand-off views
--------------

``make handoff`` builds the GDS, the abstract LEF, Liberty views at the
slow, typical and fast corners, the final netlist, SPEF for each corner and
the SDC of each mode into ``build/pmc/handoff/``.
