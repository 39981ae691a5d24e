PMC integration notes
=====================

The PMC is hardened as one flat block, ``pmc``, of 193.266 x 129.060 um
(3:2, east-west long). Its ports, registers and behaviour are in the PMC
interface document. This note gives what the SoC's floorplan, power grid,
timing and test program need. Figures are those of the routed block of
release 1.0 in run 17 (``runs/17-release.rst``), which run 19 repeated;
where release 1.1 differs, its own figures from run 19
(``runs/19-release-1.1.rst``) are given. Every figure that rests on the SRAM
macros' typical-only views is an estimate. Release 2.0 runs ``clk`` at
1.0 GHz with the function of 1.1.1, and what it changes for the SoC is
given in section Release 2.0.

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
The block puts no M7 shape inside a band. Because M7 runs north-south and
every layer below it is obstructed, a fabric bus crosses the block from
south to north (or back), one wire per band track. A bus from west to east
must go round the block.

The abstract (``pmc.lef``) leaves an opening in its M7 obstruction over each
band. The opening is wider than the band by 0.056 um on either side, so
that a chip wire on a band's outer track keeps the M7 spacing to the
block (the specification, section Clocks, power and layers, derives it).
In um from the west edge:

.. list-table::
   :header-rows: 1

   * - Band
     - Tracks
     - Band from
     - Band to
     - Opening from
     - Opening to
   * - n = 0 to 20
     - 48 + 144 n to 95 + 144 n
     - 3.056 + 9.216 n
     - 6.128 + 9.216 n
     - 3.000 + 9.216 n
     - 6.184 + 9.216 n

The band list, band by band, is written by ``make floorplan`` and kept in
``runs/m7_reserved_bands.txt``. ``make handoff`` checks that the abstract
obstructs M1 to M6 over the whole die and M7 everywhere but the openings
(``abstract-check``).

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``ring_clk`` at 250 MHz, asynchronous to each
other. In scan shift and capture both run at 100 MHz, in phase. The ``clk``
tree has a mean insertion delay of 285 ps at the slow corner and about
20 ps of skew at the registers; the macros' clock pins hang on the register
tree. The ``ring_clk`` tree is delayed by buffers ahead of its root to
about the same mean latency (305 ps at the slow corner), so that the paths
between the two trees meet hold when they run in phase. Port budgets count
from the mean clock arrival of each clock's registers, so the SoC balances
its own flops against the block's clock pins plus these latencies.

Both resets are asserted and released asynchronously at the pins and
synchronized inside. ``rst_n`` must stay low for at least 16 ``clk`` cycles
and at least 6 ``ring_clk`` cycles, and ``ring_rst_n`` for at least 16
``clk`` cycles and at least 4 ``ring_clk`` cycles, with both clocks running.
With ``rst_n`` alone the main logic enters reset only after the ring
bridge's ring half, at most 3 ``ring_clk`` cycles plus 3 ``clk`` cycles
after the fall, and its outputs can change until then (interface, Clocks and
resets). A power-on reset asserts both together, acts within the first
three ``clk`` edges, and only then do the idle requests take the values of
their acknowledges.

Timing constraints
------------------

``constraints/pmc.sdc`` gives each mode when read with the Tcl or
environment variable ``PMC_MODE`` set to ``func``, ``mbist``, ``shift`` or
``capture`` (without it, the merged view that the flow uses). The hand-off
SDC files are the same constraints as read on the final layout, one for
each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clocks
   * - func
     - 0
     - 0
     - bounded
     - ``clk`` 1,250 ps, ``ring_clk`` 4,000 ps, asynchronous
   * - mbist
     - 0
     - 0
     - bounded
     - as func
   * - shift
     - 1
     - 1
     - 0
     - both 10 ns, in phase
   * - capture
     - 1
     - 0
     - 0
     - both 10 ns, in phase

``bist_mode`` passes a synchronizer, and the memory select behind it is a
register, so it is not held by case analysis in func and mbist: its pin is
bounded into the synchronizer like the reset pins, and the BIST and the
functional paths into the macros are timed in both modes, which therefore
read the same constraints.

The test pins that the requirements leave open are budgeted at half a
``clk`` period (625 ps) in func and mbist and at 5 ns in shift and capture.
In shift and capture the reset and thermal pins are inputs like any other,
5 ns outside, and the functional pins keep their functional budgets.

The Liberty views are written in func, and their timing model keeps no
bound that ends on a register inside the block. The SoC must apply these
bounds on its side, at the block's pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Modes
     - Bound
     - Reason
   * - ``therm_temp[*]``
     - func, mbist
     - at most 1,250 ps from the pin, clock latency ignored, no hold check
     - each bit enters a two-flop synchronizer
   * - ``rst_n``, ``ring_rst_n``
     - func, mbist
     - at most 1,250 ps from the pin, clock latency ignored, no hold check
     - asserted and released asynchronously, synchronized in both clocks
   * - ``bist_mode``
     - func, mbist
     - at most 1,250 ps from the pin, clock latency ignored, no hold check
     - enters a two-flop synchronizer in ``clk``
   * - ``scan_out[7]``
     - func, mbist
     - at most 1,250 ps from ``ring_clk``, clock latency ignored, no hold
       check
     - the chain that ends in the ``ring_clk`` registers leaves here, and
       carries no data outside shift
   * - every pin
     - shift, capture
     - none beyond the port budgets
     - both clocks run in phase and every path is timed as an ordinary one

The crossings inside the block (the ring bridge's toggles and held words,
and the flag of its ring half's reset that the main reset waits on) are
bounded by the block's own constraints and need nothing from the SoC.

Memory BIST
-----------

Each of the 18 memories sits behind a collar that hands it to the BIST
controller once ``bist_mode`` is 1 and no functional access is in flight,
and back shortly after ``bist_mode`` falls. The controller runs March C-
over all of them, six memories at a time, and reports the outcome on two
pins and in the register BIST_RESULT, one bit per memory. ``make handoff``
writes what a test program needs into ``pmc_mbist.txt`` beside the other
views, from the final netlist and the RTL.

Running BIST
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Level or event
   * - ``clk``
     - running (1.0 GHz from release 2.0)
   * - ``rst_n``
     - 1
   * - ``bist_mode``
     - 1, from at least 64 ``clk`` cycles before the start to the end of the
       run
   * - ``test_mode``, ``scan_en``
     - 0
   * - ``bist_start``
     - a rising edge starts a run (sampled 0 at one ``clk`` edge and 1 at
       the next)
   * - ``bist_done``
     - 0 during the run, 1 from its end until the next start or reset
   * - ``bist_fail``
     - 1 if any memory failed, valid while ``bist_done`` is 1

A run is timed in ``clk`` cycles from the first edge that samples
``bist_start`` at 1. ``bist_mode`` passes a synchronizer in ``clk``, and the
memories are handed to BIST only once no functional access is in flight,
at most 56 cycles after the first edge that samples ``bist_mode`` at 1
(interface, Memory BIST). A rising edge of ``bist_start`` before the
handover starts nothing, so ``bist_mode`` is raised, with ``rst_n`` at 1, at
least 64 cycles ahead of the start. ``bist_start`` can be dropped at any time
after the start edge, but a second rising edge starts the run again from the
beginning.

.. list-table:: Cycles of a run
   :header-rows: 1

   * - Part
     - Cycles
   * - start edge seen by the controller
     - 1
   * - session 0 (weights 0 to 5)
     - 2,560
   * - session 1 (weights 6 and 7, telemetry 0 to 3)
     - 2,560
   * - session 2 (telemetry 4 to 7, tables A and B)
     - 2,560
   * - last compare (collar register, macro read, compare, result)
     - 4
   * - total, until ``bist_done`` rises
     - 7,685

March C- makes 10 operations per word, one per cycle, and each session sweeps
all 256 addresses. The 64-word tables take part only at addresses below 64,
so the third session takes as long as the others. March C- leaves every word
at 0, so the weights and tables must be loaded again after BIST.

.. list-table:: Changes during a run
   :header-rows: 1

   * - Change
     - Outcome
   * - ``rst_n`` low (at least 16 ``clk`` and 6 ``ring_clk`` cycles)
     - the run stops, ``bist_done``, ``bist_fail`` and BIST_RESULT are
       cleared, and a new rising edge of ``bist_start`` after the reset is
       needed. With ``bist_mode`` held at 1 the memories are handed to BIST
       again 10 cycles after the release, at the tenth ``clk`` edge after
       the first that samples ``rst_n`` high (interface, Memory BIST): a
       rising edge whose first sample at 1 comes at that handover or later
       starts a run, and one sampled earlier, or a level held through the
       reset, does not. ``bist_start`` rises at least 64
       cycles after ``rst_n``, as after ``bist_mode``
   * - ``bist_mode`` to 0
     - the run stops at once. The operations already issued are compared,
       and the memories return to their functional ports a few cycles later
       (interface, Memory BIST). ``bist_done`` stays 0 and the fail bits of
       the compares that ran are kept. The memories are left partly
       overwritten, so weights and tables are loaded again
   * - a rising edge of ``bist_start``
     - the run starts again, the results are cleared
   * - ``ring_rst_n`` low
     - the run goes on, ring requests are answered BUSY until both sides of
       the bridge are out of reset

A pulse of ``bist_mode`` without a start leaves every memory as it was,
but clears LIMIT_EN. Software sets it again with CONTROL = 1 and may do so at
once, without loading anything: a CONTROL write that reaches the node after
``bist_mode`` has fallen is always taken, and the limiter makes no step on
the intervals whose weight reads met ``bist_mode`` at 1, so it steps only on
estimates read from the functional memories (interface, Memory BIST). As
after any time with LIMIT_EN at 0, the averages start again from 0.

Reading the result
~~~~~~~~~~~~~~~~~~

``bist_fail`` tells whether anything failed. BIST_RESULT tells which
memories, and can be read over the register ring at any time, during the
run as well, because only memory accesses are refused around a run.

.. list-table:: BIST_RESULT, register 0x0060
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - fail, one bit per memory (0 to 7 weights, 8 to 15 telemetry, 16 table
       A, 17 table B), set at the first failing compare and held
   * - 30
     - done
   * - 31
     - running

A read takes two packets to node 3, as the PMC interface document gives in
section Register ring. The READ packet ``31 00 60 00 00 00 00 00`` answers
ACCEPTED (0x01) in its status byte, or BUSY (0x02), in which case it is
sent again. A RESULT packet ``33 00 00 00 00 00 00 00`` sent after it
answers DONE (0x03) with the register in bytes 3 to 6, most significant byte
first, or PENDING (0x05) while the read is still under way.

.. list-table:: Values of BIST_RESULT
   :header-rows: 1

   * - State
     - Value
   * - running
     - bit 31 set, bit 30 clear, fail bits of the memories failed so far
   * - passed
     - 0x40000000
   * - failed
     - 0x40000000 with the fail bits set, for example 0x40002000 when
       telemetry 5 failed

The description file
~~~~~~~~~~~~~~~~~~~~

``pmc_mbist.txt`` is plain text, one record a line. The first line names
the format and its version (``PMC-MBIST 1``), and ``#`` starts a comment. A
record is split on blanks: the first word is its kind, a second word
without ``=`` is its name, and every other word is a ``NAME=VALUE`` field.
Values hold no blanks, and lists within a value are separated by commas.
The last record, ``end`` with the number of memory records, shows that the
file is complete. The file is generated and its header says so. The
generator stops without writing a file when the final netlist lacks a
memory that the RTL expects or holds one more, or when a constant it needs
cannot be read from the RTL, the constraints or the PMC interface document.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Fields
   * - ``netlist``
     - file name
     - ``sha256``, ``top``
   * - ``clock``
     - port
     - ``frequency_mhz``, ``period_ps``
   * - ``hold``
     - port
     - ``value`` held from step 1 to the end of the run
   * - ``input``, ``output``
     - port
     - ``edge``, ``active``, ``valid``
   * - ``step``
     - number
     - one of ``set`` (``PORT:VALUE`` list), ``wait`` (cycles), ``until``
       with ``cycles``, ``expect``, ``read`` with ``value`` and ``mask``
   * - ``event``
     - port
     - ``run`` (stops, restarts, continues), ``clears``, ``keeps``
   * - ``march``
     - algorithm
     - ``addresses``, ``operations_per_word``
   * - ``element``
     - number, in order
     - ``direction`` (up or down), ``operations`` (``w0`` writes 0 to every
       bit, ``r1`` reads and expects 1 in every bit)
   * - ``session``
     - number, in order
     - ``memories``, ``result_bits`` (mask of BIST_RESULT)
   * - ``memory``
     - instance path in the final netlist
     - ``name``, ``macro``, ``words``, ``bits``, ``session``, ``register``,
       ``bit``
   * - ``cycles``
     - start, session N, drain, total
     - ``count``; the total is the sum of the others
   * - ``register``
     - BIST_RESULT
     - ``address``, ``fail``, ``done``, ``running``
   * - ``ring``, ``ring_packet``, ``reading``
     -
     - node, packets and status codes of a read, register values by state

An excerpt:

.. code-block:: text

   PMC-MBIST 1
   # Memory BIST of pmc, generated by scripts/mbist_description.py from 6_final.v and the RTL.
   # Do not edit: the file is written again from each final netlist.
   clock clk frequency_mhz=800 period_ps=1250
   hold bist_mode value=1
   step 3 set=bist_start:1
   step 4 until=bist_done:1 cycles=7685
   element 3 direction=down operations=r0,w1
   session 2 memories=6 result_bits=0x3f000
   memory g_telem[5].u_collar.g_sram.u_sram.u_ram name=telemetry5 macro=fakeram7_256x32 words=256 bits=32 session=2 register=0x0060 bit=13
   memory g_table[0].u_collar.g_sram.u_sram.u_ram name=tableA macro=fakeram7_64x28 words=64 bits=28 session=2 register=0x0060 bit=16
   cycles total count=7685 limit=9000
   ring_packet read bytes=0x31,0x00,0x60,0x00,0x00,0x00,0x00,0x00 accepted=0x01 busy=0x02
   end 18

The total is computed from March C- and the sweep of each session, and
``make mbist-description-check`` holds it to the cycle count that the
testbench prints in its BIST run. ``make mbist-description-check-fault``
shows the generator refusing a netlist without telemetry memory 5 and the
check refusing a description one cycle off.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
with 1,126 or 1,127 scan cells each and 9,012 in all in release 1.0. Release
1.1 adds its 28 new flip-flops to chains 4 and 5, which then hold 1,135 and
1,145 cells (9,040 in all). The chains are stitched by location in the
layout, so their order changes with every layout. ASAP7's
scan flop has only an inverting output, which means that a bit changes
polarity at every cell it passes. The 218 ``ring_clk`` flops sit at the
end of chain 7, behind the lockup latch ``scan_lockup_latch``. The latch
is open while ``clk`` is low and adds no shift cycle.

The test program takes the chains from the scan description
``pmc_scan.txt``, which comes with the other hand-off views. It is written
from the final netlist by ``scripts/scan_description.py``, and the scan
shift and capture simulations of the block load and unload their patterns
by this same file. The generator stops without writing a file if a chain
does not close, if a scan cell is in no chain, or if it meets a cell type
it does not know.

Pin settings
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``bist_mode``
     - 0
     - 0
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - 1
   * - ``clk``, ``ring_clk``
     - 100 MHz, in phase
     - one pulse of each, in phase

``test_mode`` bypasses both reset synchronizers, so the reset pins act on
the logic directly, and it makes every memory's read data come from the
collar's observation register. Both resets are held at 1, because the
logic uses a synchronous reset and a reset pin at 0 would clear the
registers in capture. All other inputs are held constant through a
capture.

Scan description
~~~~~~~~~~~~~~~~

The file is plain text. Its first line names the format and its version
(``PMC-SCAN 1``). Every other line is blank, a comment that starts with
``#``, or a record made of a keyword and fields separated by blanks, so a
reader can drop the comments and split each line on white space. The last
record is ``end`` with the number of cell records, which lets a reader
notice a file that was cut short.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``netlist``
     - name, SHA-256
     - netlist the chains were read from
   * - ``clock``
     - port, period, rise, fall (ns)
     - clock waveform in shift and capture
   * - ``pin``
     - port, shift value, capture value
     - static input
   * - ``capture``
     - ports
     - clocks that give one pulse in capture
   * - ``chain``
     - chain, scan input, scan output, length, inverting
     - one chain, whose length counts its scan cells and so its shift
       cycles
   * - ``segment``
     - chain, first position, last position, clock
     - cells of the chain that run on one clock port
   * - ``lockup``
     - chain, position, instance, clock, open level
     - lockup latch between the given position and the next
   * - ``cell``
     - chain, position, instance, load, unload
     - one scan cell
   * - ``end``
     - number of cells
     - last record

Position 0 is the first cell after ``scan_in``. The load field is 1 where a
bit applied at ``scan_in`` arrives inverted in the cell, and the unload
field is 1 where the cell's value is seen inverted at ``scan_out``. The
inverting field of a chain is 1 where a bit comes out of the chain
inverted, which is load xor unload of any of its cells. Each cell's clock
was found by tracing its clock pin back to a port through buffers and
clock gates. Instance names are those of the netlist without the Verilog
escape. An excerpt from the run 17 netlist:

.. code-block:: text

   PMC-SCAN 1
   # Scan chains of pmc, generated by scripts/scan_description.py from 6_final.v.
   # Do not edit: the file is written again from each final netlist.
   ...
   clock clk 10.0 0.0 5.0
   clock ring_clk 10.0 0.0 5.0
   pin test_mode 1 1
   pin scan_en 1 0
   pin bist_mode 0 0
   pin rst_n 1 1
   pin ring_rst_n 1 1
   capture clk ring_clk
   ...
   chain 7 scan_in[7] scan_out[7] 1126 0
   segment 7 0 907 clk
   segment 7 908 1125 ring_clk
   lockup 7 907 scan_lockup_latch clk low
   cell 7 0 u_vf_command.sent_ratio[57]$_SDFF_PP0_ 0 0
   cell 7 1 u_vf_command.goal_ratio[58]$_SDFF_PP0_ 1 1
   ...
   cell 7 1125 u_ring_node.in_valid$_SDFF_PP0_ 1 1

   end 9012

Shift and capture
~~~~~~~~~~~~~~~~~

All chains shift together, so a load takes as many cycles as the longest
chain (1,127 at run 17). Cycles are counted from 0. In a load of ``m``
cycles, the value ``v`` reaches position ``p`` if ``v xor load`` is applied
at the chain's ``scan_in`` before shift edge ``m - 1 - p``. Shorter chains
take their first bits from cycles that are pushed out of the chain again.
For example, to set position 1 of chain 7 to 1 in a 1,127-cycle load, we
apply 0 (1 xor the load field of 1) at ``scan_in[7]`` before edge 1,125.

A pattern is applied in four steps:

1. Set the pins to their shift values and run 1,127 shift cycles with the
   new pattern at the scan inputs.
2. Set ``scan_en`` to 0 and give one rising edge on both clocks.
3. Set ``scan_en`` back to 1 and run 1,127 shift cycles again, with the
   next pattern at the scan inputs.
4. Before shift edge ``k`` of this unload, ``scan_out`` of a chain of
   length ``n`` shows the captured value of position ``n - 1 - k`` xor its
   unload field.

Capture check
~~~~~~~~~~~~~

The capture simulation (``make scan-capture``) runs this procedure on the
final netlist, with the cells loaded and unloaded by the scan description,
for 32 patterns of random values with a fixed seed. The expected values
come from the description and from the collar's function (the PMC
specification, section Memories and BIST), not from the netlist. For each of the 18 memories it shows
the following:

- The observation register takes ``wdata xor {ce, we, addr}`` from the
  memory's own pins at the capture edge, for every bit in every pattern.
  The pins are sampled at the macro in the simulation, and the check fails
  unless every address, data, chip enable and write enable pin takes both
  values over the patterns. The memory's inputs are therefore observable
  through scan.
- The register that reads the memory takes the word loaded into the
  observation register. The readers are the estimator lane's weight
  register for a weight memory, the telemetry read register for a telemetry
  memory and the limiter's ring read register for a table, each loaded
  with the select values that make it read that memory. While the capture
  edge comes, the memory's read data is driven to the inverse of the
  loaded word, so a read data select that still passes the memory in test
  mode fails on every bit. The memory's outputs are therefore controllable
  through scan.

The scan shift simulation (``make scan-shift``) loads three patterns by the
description, reads back every cell's value after each load and checks each
unload against the description, so it proves the order, the length and
the inversions of every chain.

The capture check does not prove everything a test program relies on. It
runs in zero-delay simulation, so the timing of shift and capture is left
to the shift and capture modes of the timing sign-off. Each memory's read
data is followed to one reader only, while other readers of the same
memory (for example the estimator's ring read register) are not checked.
The memories themselves are not tested by scan, which is the task of BIST.
No fault coverage is claimed: the patterns are random and only the collar
paths are compared.

Clock gates in scan
~~~~~~~~~~~~~~~~~~~

From release 2.2 on, 6,427 of the 9,040 scan cells and all 18 memories are
clocked through clock gates, each a kit ICG behind the RTL wrapper
``pmc_clock_gate``. All 309 gates take ``clk`` and have ``scan_en`` on their
test enable. In shift ``scan_en`` is 1, every gate is open, and the chains
shift as described above. In capture ``scan_en`` is 0 and a gate passes the
capture edge only while its functional enable is 1. The gate's latch is
transparent while ``clk`` is low, so the enable is worked out from the
loaded values and the held inputs before the edge. A cell behind a closed gate keeps its loaded
value and unloads it unchanged, and a memory behind a closed gate sees no
edge. A pattern generator that reads the netlist models this by itself. A
test program that expects every cell to capture must mask the gated cells.

.. list-table:: Clock gates of release 2.2 by unit
   :header-rows: 1

   * - Unit
     - Gates
     - Gated scan cells
     - Register groups
   * - ``g_counters[*]``
     - 136
     - 1,152
     - ``counter`` of each event counter, ``read``
   * - ``g_idle[*]``
     - 16
     - 168
     - ``timer``, ``quiet_count``
   * - ``g_weight[*]``, ``g_telem[*]``, ``g_table[*]`` collars
     - 18
     - 194
     - ``command``
   * - ``u_estimator``
     - 30
     - 1,827
     - lanes (``clock``), ``count``, ``estimate``, ``point``, ``read_pair``,
       ``weight_address`` slices, ``ring_data``, ``ring_request``
   * - ``u_limiter``
     - 56
     - 2,042
     - ``entry``, ``ceiling``, ``k_pkg``, ``pkg_accum``, ``dom_accum``,
       ``k_dom``, ``copy``, ``pkg_sample``, ``request``, ``hot``,
       ``compare``, ``target``, ``ring_rdata``, ``tab_wdata``
   * - ``u_mbist``
     - 1
     - 29
     - ``broadcast``
   * - ``u_registers``
     - 6
     - 492
     - ``write``, ``memory``, ``response``, ``address``, ``read_value``,
       ``write_data``
   * - ``u_telemetry``
     - 2
     - 16
     - ``write_pointer``, ``read_select``
   * - ``u_vf_command``
     - 26
     - 507
     - ``command``, ``goal``, and ``sent``, ``accepted``, ``settle_timer``
       of each domain
   * - memories
     - 18
     - none
     - ``macro``, one gate on each memory's chip enable

``pmc_scan.txt`` lists the gates after the chains and the spare records,
each gate followed by what it clocks. Its format and version stay those of
2.1.1, and a reader of the chains may skip both records.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``gate``
     - instance, clock, test enable, shift state, capture state, scan cells,
       memories, group
     - one clock gate. A state is ``open``, ``closed`` for an enable tied
       low, or ``enable`` where the functional enable decides. The group
       is the wrapper's name ``u_GROUP_gate`` with its hierarchy
   * - ``gated``
     - instance, gate
     - one scan cell or memory clocked through the gate

.. code-block:: text

   gate u_limiter.u_dom_accum_gate.g_x1.u_icg clk scan_en open enable 344 0 u_limiter.dom_accum
   gated u_limiter.dom_accum[0]$_SDFFE_PP0P_ u_limiter.u_dom_accum_gate.g_x1.u_icg
   ...
   gate g_weight[0].u_collar.g_sram.u_sram.u_macro_gate.g_x4.u_icg clk scan_en open enable 0 1 g_weight[0].u_collar.g_sram.u_sram.macro
   gated g_weight[0].u_collar.g_sram.u_sram.u_ram g_weight[0].u_collar.g_sram.u_sram.u_macro_gate.g_x4.u_icg

The generator traces each gate's test enable back through buffers and
inverters to a held pin and stops without writing a file if a gate is not
open in shift, since its cells would then shift only while their
functional enable happens to be 1. With the test enable of the
``dom_accum`` gate tied low it fails on that gate alone
(``make scan-description-fault``).

The capture simulation also reads each gate's latch input just before the
capture edge and checks that every cell behind a closed gate unloads the
value it was loaded with. In the 32 patterns, 255 of the 291 gates before
scan cells were closed at least once, which covers 4,800 of the 6,427
gated cells. The other 36 were open in every pattern. The enables of the
18 collar gates, the BIST broadcast gate and the eight settle timers are
true whenever a wide loaded field is not zero, and the check's own read
conditions open the eight lane gates and the limiter's ``ring_rdata``
gate. The check fails on a description that puts the
free-running stage ``u_thermal.u_sync.sync_meta[5]`` behind the write data
gate of ``u_registers`` (``make scan-capture-gate-fault``).

Hand-off views
--------------

In a checkout of commit eced38b, ``make handoff`` builds these files for
each 1.x release from that release's own final database and netlist:
release 1.0 into ``build/pmc/handoff/`` and release 1.1, the thermal ECO,
into ``build/eco/thermal/handoff/`` (main builds those of 2.0, section
Release 2.0). A
view of one release is never combined with those of the other, because the
ECO adds and removes nets and clock sinks. For each release it checks that
the abstract and the three timing views have exactly the netlist's ports,
that the MBIST description's cycle count is the one the bench prints, and
that a timing session reading ``pmc.v`` with ``pmc.spef`` finds no net
without parasitics (``handoff-spef-check``; reading the 1.1 netlist with
the 1.0 SPEF fails it, as ``thermal-handoff-fault`` shows). From release
1.1.1 on it also checks the abstract's obstructions (``abstract-check``),
routes the chip-level trial below (``chip-trial``), and compares each
timing view with flat timing of the layout (``view-compare``). The views
of release 1.1.1 are those of 1.0 and 1.1 with the corrected abstract.

The chip-level trial routes a small top of the project's own from the
abstract alone: the block placed on the M7 track grid, a net from a top
pin to each of its 560 signal pins, and a 128-net fabric bus from the
top's south edge to its north edge, on M2 to M7. It passes when every net
is routed with no violation of the router's rules and every shape over the
block is an M7 wire inside a band opening. With M7 closed over the block,
as the 1.1 abstract had it, the bus cannot be routed
(``chip-trial-fault``). ``doc/chip-trial.png`` shows the routed top.

Release 1.1 keeps the outline, the pins and their order, the power grid
and the M7 bands of 1.0. What changes for the SoC is the register map
(THERM_LIMIT at 0x000E and THERM_HOT at 0x0062, which 1.0 refuses), the
timing views and SPEF, and the scan chains, which hold the 28 new
flip-flops, so a test program must take ``pmc_scan.txt`` of the release it
tests.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and use
   * - ``pmc.gds``
     - the layout, merged with the kit's cells, for the chip's GDS
   * - ``pmc.lef``
     - the abstract: outline, pins, obstructions and the M9 supply pins,
       for the SoC floorplan and router
   * - ``pmc.v``
     - the final netlist, with the scan chains, for chip-level simulation,
       equivalence and LVS
   * - ``pmc_slow.lib``, ``pmc_typical.lib``, ``pmc_fast.lib``
     - timing views in func, each written in a session with its corner
       alone, from constraints without the driving cell. They hold to
       the layout within 5 ps under the conditions given below
   * - ``pmc.spef``
     - the block's extracted wires. The kit has one set of extraction
       rules, so the wires are the same at every corner and one file
       serves all three
   * - ``pmc_func.sdc``, ``pmc_mbist.sdc``, ``pmc_shift.sdc``,
       ``pmc_capture.sdc``
     - the block's constraints of each mode, with propagated clocks, for
       flat timing of the chip
   * - ``pmc_scan.txt``
     - the scan description (section Scan)
   * - ``pmc_mbist.txt``
     - the MBIST description (section Memory BIST)

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times every port of each release twice at each corner,
with that corner alone loaded: flat, from ``pmc.v`` with ``pmc.spef``, and
through the corner's view, both under one set of clocks, driving cells,
loads, derates and port delays (``view-compare``). Setup and hold at each
input and clock to output at each output agree within 5 ps, rise and fall
apart. The worst port is ``scan_in[1]``, a long input wire without a
buffer, which the view sees as one lumped capacitance (4.2 ps at most).
Every other input agrees within 2.2 ps and every output within 0.9 ps.

That agreement holds under three conditions, which the chip's timing must
keep:

* The block's instance takes the chip's cell-delay derates, early 0.95 and
  late 1.05 as in the block's own sign-off. The views' setup and hold
  arcs already hold the block's derated inner paths, but their clock to
  output arcs do not, so a top that leaves the instance out of its
  derates reads clock to output up to 32 ps early at the slow corner.
* The port delays of the hand-off SDC are measured from internal clock
  pins (``-reference_pin``), which a top that reads the views cannot name.
  The comparison measures them from the clock ports instead.
* The views carry no exception. ``therm_temp``, ``rst_n``, ``ring_rst_n``
  and ``bist_mode`` are bounded in the block by a maximum delay without the
  clock latency and have no hold check, and ``scan_out[7]`` leaves on a
  ``ring_clk`` path bounded by a maximum delay. A top must apply the same
  bounds (section Timing constraints), since the views time these pins as
  ordinary clocked paths. The clock ports and the pins held by case analysis
  (``scan_en``, ``test_mode``) are not compared either.

Release 2.0
-----------

Release 2.0 is the 1.0 GHz speed grade of the PMC. It has exactly the
function of release 1.1.1, cycle for cycle at every port, and drops into
the place of 1.1.1 in the SoC. Only ``clk`` and the constraints that follow
from its period change. The block is implemented again from the 1.1.1 RTL,
so every hand-off view is new, but the outline, the pins and the M7 bands
are those of 1.1.1.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1.0 GHz (1,000 ps) in func and mbist. ``ring_clk`` stays at
250 MHz (4,000 ps), and in shift and capture both clocks still run at
100 MHz in phase. The clock uncertainties (30 ps for setup, 10 ps for hold)
and the derates are those of 1.x. Setup is signed off at the slow corner
(0.63 V, 100 C) and hold at the fast corner, as before.

The SoC's wires to the block do not change, so the port budgets keep
their 1.x values in picoseconds and the block's own share of each path
shrinks by the 250 ps that the period loses:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Left for the block at 1,000 ps
   * - north inputs (events, acknowledges)
     - 680 ps before the edge
     - 320 ps less uncertainty and the input register's setup
   * - north outputs (idle requests)
     - 625 ps after the edge
     - 375 ps less uncertainty and clock-to-output
   * - east outputs (ratio, regulator)
     - 560 ps after the edge
     - 440 ps less uncertainty and clock-to-output
   * - ``vreg_ready``
     - 500 ps before the edge
     - 500 ps
   * - ring pins
     - 1,600 ps of 4,000 ps
     - 2,400 ps

Two kinds of bound follow the period. The test pins are budgeted at half a
``clk`` period, which is now 500 ps in func and mbist, and still 5 ns in
shift and capture. The crossings and the asynchronous pins are bounded by
one ``clk`` period, 1,000 ps. The bounds that the SoC applies on its side
(section Timing constraints) therefore become 1,000 ps in place of
1,250 ps for ``therm_temp``, ``rst_n`` and ``ring_rst_n`` from the pin and
for ``scan_out[7]`` from ``ring_clk``, with no hold check as before.

``constraints/pmc.sdc`` gives the 2.0 constraints by default. Read with
the Tcl or environment variable ``PMC_CLK_PERIOD`` set to 1250, it gives
those of the 800 MHz releases. The hand-off SDC files of 2.0 are written at
1,000 ps.

The 2.0 layout has clock trees of its own. The flow again delays the
``ring_clk`` tree at its root to the mean latency of the ``clk`` tree, but
the insertion delays are not the 1.x figures of section Clocks and resets,
so the SoC balances its flops against those of the 2.0 views. In the 2.0
layout the mean arrival at the ``clk`` registers is 288 ps at the slow
corner, 212 ps at the typical and 169 ps at the fast one, and at the
``ring_clk`` registers 308, 223 and 174 ps (run 25). At 1.0 GHz and
250 MHz the minimum reset lengths of section Clocks and resets come to
16 ns for ``ring_rst_n`` and 24 ns for ``rst_n``.

The supply pins and the grid are those of 1.x, but the block draws more
power at the faster clock. The macros are budgeted at 1.5 mW for each
256x32 and 0.625 mW for each 64x28, the 1.x figures scaled with the clock,
and the block's own static drop at sign-off is 2.48 % on VDD and 2.56 % on
VSS with the workload's 89.4 mW (run 25). The SoC grid may therefore drop
at most 0.44 % between its bumps and the M9 pins, in place of the 0.9 % of
1.x.

Hand-off views of 2.0
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the views of 2.0 into ``build/pmc_1g/handoff/``
from the 2.0 final database and netlist. They have the file names of 1.1.1
(section Hand-off views): ``pmc.gds``, ``pmc.lef``, ``pmc.v``,
``pmc_slow.lib``, ``pmc_typical.lib``, ``pmc_fast.lib``, ``pmc.spef``,
``pmc_func.sdc``, ``pmc_mbist.sdc``, ``pmc_shift.sdc``, ``pmc_capture.sdc``,
``pmc_scan.txt`` and ``pmc_mbist.txt``. The timing views are written in
func with ``clk`` at 1,000 ps, and a chip timed at 1.0 GHz must read these
views and SDC files, never those of 1.x. A 2.0 view is never combined with
one of 1.x, because the layout, the netlist and the parasitics are all new.

``make handoff`` runs the checks of 1.1.1 on the 2.0 views. It holds the
ports of the abstract and of the three timing views to the netlist, the
MBIST description's cycle count to the bench, and the abstract's
obstructions to the M7 bands (``abstract-check``). It routes the
chip-level trial on the 2.0 abstract (``chip-trial``) and compares each
timing view with flat timing of the 2.0 layout within 5 ps
(``view-compare``). It also compares the 2.0 abstract with that of 1.1.1,
which ``make release-1.1.1`` builds from commit eced38b in a folder of its
own (``abstract-compare``: every pin and obstruction equal and the same 21
openings), and reads ``pmc.v`` with ``pmc.spef`` for unannotated nets
(``handoff-spef-check``, which fails with the SPEF of 1.1.1). Each check
has a deliberate fault that must fail. The three conditions of section Using the timing views
apply to 2.0 unchanged, with the 1,000 ps bounds above in place of the
1,250 ps ones.

The test program takes ``pmc_scan.txt`` of 2.0, because the chains are
stitched again in the 2.0 layout and their order and lengths change. The
procedures of sections Memory BIST and Scan stay as they are. A BIST run
still takes 7,685 ``clk`` cycles, now 7.685 us, ``bist_mode`` leads the
start by the cycles of section Running BIST, 64 ns, and the clock record of
``pmc_mbist.txt`` reads ``clock clk frequency_mhz=1000 period_ps=1000``.

What stays the same
~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps everything of 1.1.1 that the SoC's floorplan, fabric,
software and test program see:

* The outline is 193.266 x 129.060 um, and every signal and supply pin is
  at the same place, on the same layer and of the same size, so the
  abstract has the pins and obstructions of 1.1.1.
* The 21 M7 bands and their openings in the abstract (section Reserved M7
  tracks) and the M9 supply straps (section Power) are unchanged.
* ``ring_clk`` and the ring protocol, with its node number, packets and
  status codes, are those of the PMC interface document, section Register
  ring.
* The register and memory map and every reset value, THERM_LIMIT and
  THERM_HOT included, are those of 1.1.1.
* The test access is unchanged: the pin settings, the BIST and scan
  procedures and the format of both description files.
* The conditions for using the timing views (section Using the timing
  views) hold as they are.

Time-based registers
~~~~~~~~~~~~~~~~~~~~

The PMC measures time in ``clk`` cycles. Cycle for cycle, every such count
is 20 % shorter in time at 1.0 GHz. An interval of 64 cycles takes 64 ns in
place of 80 ns, and SETTLE's reset value of 256 cycles gives the regulator
256 ns in place of 320 ns. The reset values stay those of 1.1.1, because
the function is the same cycle for cycle. Firmware that is to keep the
behaviour of 1.1.1 in time must write the values in the table below.

The package limits and the domain ceilings are energies per interval. The
estimate of a domain is the sum of its event counts times their weights
over one interval, the limiter averages the package sum of the eight
estimates over the intervals, and LIMIT0 to LIMIT2 are compared with these
averages (the PMC interface document, section Limiter). A domain that does
the same work per unit of time therefore gives 0.8 times the estimate per
interval at 1.0 GHz, and each limit covers 64 ns in place of 80 ns.
Firmware written for 800 MHz and left unchanged therefore lets the package
draw 1.25 times the power that its limits were set for, which runs the
package up to 25 % over its limits. The same holds for each domain and its
ceilings. Unchanged firmware also lets a higher ratio go out 256 ns after
the regulator accepts a code, where 1.1.1 waited 320 ns.

Counts of cycles are scaled by 1.25 and rounded up, so that no wait is
shorter than in 1.1.1. Energies per interval are scaled by 0.8 (times 4,
divided by 5), the limits and ceilings rounded down and the margins
rounded up, so that the package neither draws more power nor steps up
sooner than in 1.1.1. The logic adds one or two fixed cycles around each
wait, and they shrink with the clock too, so a scaled wait comes within a
nanosecond of its 1.1.1 time.

.. list-table:: Time-based fields
   :header-rows: 1

   * - Register and field
     - Meaning
     - At 800 MHz
     - At 1.0 GHz
     - Reset
     - To write at 1.0 GHz
   * - LIMIT0 to LIMIT2 (0x0008 to 0x000A), bits 31:0
     - package power limit, estimate units per interval
     - units per 80 ns
     - units per 64 ns, 1.25 times the power
     - 0xFFFFFFFF (no limit)
     - value times 0.8, rounded down. 0xFFFFFFFF stays, since no package
       sum comes near it
   * - PKG_MARGIN (0x000B), bits 31:0
     - package hysteresis margin, estimate units per interval
     - units per 80 ns
     - units per 64 ns
     - 0
     - value times 0.8, rounded up
   * - DOM_MARGIN (0x000C), bits 11:0
     - domain hysteresis margin, 2^16 estimate units per interval
     - units per 80 ns
     - units per 64 ns
     - 0
     - value times 0.8, rounded up. The unit is coarse, so small values
       scale poorly, and values up to 4 stay as they are
   * - power ceiling, bits 11:0 of every V-F table word (shadow table
       0x3040 to 0x307F)
     - domain power ceiling, 2^16 estimate units per interval
     - units per 80 ns
     - units per 64 ns, 1.25 times the power
     - none (memory)
     - value times 0.8, rounded down, written into the shadow table before
       the swap
   * - K_DOMAIN (0x0003), bits 3:0
     - time constant of the domain averages, about 2^k intervals
     - 2^k x 80 ns, 1.28 us at k = 4
     - 2^k x 64 ns, 1.024 us at k = 4
     - 4
     - no exact value, since k moves the time constant by factors of two.
       The same k gives 0.8 times the 1.1.1 time and k + 1 gives 1.6 times
       it, so we keep k, which is nearer
   * - K_PKG0 to K_PKG2 (0x0004 to 0x0006), bits 3:0
     - time constants of the package averages, about 2^k intervals
     - 2^k x 80 ns, 1.28 us at k = 4
     - 2^k x 64 ns, 1.024 us at k = 4
     - 4
     - as K_DOMAIN
   * - SETTLE (0x000D), bits 15:0
     - regulator settle count after an accepted command, ``clk`` cycles. A
       cap rises again only once its last rise has gone out, so SETTLE also
       paces the climb of the caps
     - n x 1.25 ns, 320 ns at reset
     - n x 1.0 ns, 256 ns at reset
     - 0x0100 (256)
     - n times 1.25, rounded up, so 0x0140 (320) for the reset value.
       Above 52,428 no value reaches the 1.1.1 time, and 0xFFFF (65.535 us)
       is the longest
   * - T_CLKSTOP_IN, T_FLUSH_IN, T_PGATE_IN, T_PGATE_OUT, T_FLUSH_OUT,
       T_CLKSTOP_OUT (0x0028 to 0x002D), bits 11:0
     - wait after each idle acknowledge, ``clk`` cycles
     - n x 1.25 ns, 20 ns at reset
     - n x 1.0 ns, 16 ns at reset
     - 16
     - n times 1.25, rounded up, so 20 (0x014) for the reset value. Above
       3,276 no value reaches the 1.1.1 time, and 4,095 (4.095 us) is the
       longest
   * - IDLE_AUTO (0x0020 + d), bits 7:0
     - quiet intervals before automatic idle entry, 0 disables
     - n x 80 ns
     - n x 64 ns
     - 0 (off)
     - n times 1.25, rounded up, and 0 stays 0. Above 204 no value reaches
       the 1.1.1 time, and 255 (16.32 us) is the longest

The other writable fields carry no time and stay as in 1.1.1. Among them
are THERM_LIMIT (temperatures), REQ_INDEX (V-F points), the voltage codes
and ratios of the tables, and the weights, which count energy per event.

Some counts of cycles have no register. Firmware and the test program
read them at the new clock as follows:

.. list-table:: Fixed counts
   :header-rows: 1

   * - Count
     - Cycles
     - At 800 MHz
     - At 1.0 GHz
   * - interval (one estimate, limiter update and telemetry word each)
     - 64
     - 80 ns
     - 64 ns
   * - ESTIMATE, DOMAIN_AVG, PKG_AVG and the telemetry's estimate field
     - per interval
     - units per 80 ns
     - units per 64 ns
   * - telemetry history (256 words, TELEMETRY_PTR wraps)
     - 256 intervals
     - 20.48 us
     - 16.384 us
   * - interval boundary to the first command, at most, with ``vreg_ready``
       high
     - 40
     - 50 ns
     - 40 ns
   * - minimum ``ring_rst_n`` length, in ``clk``
     - 16
     - 20 ns
     - 16 ns
   * - minimum ``rst_n`` length, 16 ``clk`` and 6 ``ring_clk`` cycles,
       whichever is longer
     - 16 and 6
     - 24 ns
     - 24 ns
   * - ``bist_mode`` ahead of ``bist_start``
     - 64
     - 80 ns
     - 64 ns
   * - BIST run, until ``bist_done`` rises
     - 7,685
     - 9.606 us
     - 7.685 us

As an example, take firmware that holds package average 0 to LIMIT0 =
0x03000000 (50,331,648 estimate units per interval). At 800 MHz that
allows 50,331,648 units in 80 ns, about 629,000 units per ns. At 1.0 GHz
the same value allows them in 64 ns, 786,432 units per ns, which is
1.25 times the power. To keep the 1.1.1 limit, firmware writes
50,331,648 x 4 / 5 = 40,265,318.4, rounded down to 40,265,318
(0x02666666). In the same way it writes SETTLE = 0x0140 to keep the
320 ns that the reset value gave at 800 MHz.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells, and it is the release that
goes to silicon. Clusters of spare gates and flip-flops stand on free sites
all over the standard-cell area, so that a later fix can be made in the
metal masks alone (specification, Release 2.1: spare cells). The spares
were added to the routed 2.0 layout without moving any 2.0 cell, and
every spare input is tied inside its cluster, so the function, the clock
trees, the scan chains and the timing at the ports are those of 2.0.

What changes for the SoC is the netlist and the GDS: ``pmc.v`` holds the
1,568 spare and tie cells, and ``pmc.gds`` their cells, the tie wiring and
the fill around them. The pins, the outline, the M7 bands and the
abstract are those of 2.0, and so of 1.1.1. The timing views, SPEF and
SDC files are written again from the 2.1 layout, since the router moved
a few wires next to the new ties, and a chip must take the 2.1 files
together. The procedures of sections Memory BIST and Scan are unchanged.

``make handoff`` writes the 2.1 views into ``build/pmc_1g-spares/handoff/``
with the file names of 2.0 and runs every check of 2.0 on them. It adds
``pmc_spares.txt``, the spare list, with one line a cell:

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - instance
     - ``spare_cK_TYPEI``, cluster K, index I, or ``spare_cK_tiehi`` and
       ``spare_cK_tielo``
   * - master
     - the kit cell, such as ``NAND2x1_ASAP7_75t_R``
   * - x, y
     - origin in um, in the block's coordinates
   * - orientation
     - as placed, ``N`` or ``FS``
   * - cluster
     - K

The spare flip-flops are plain D flip-flops (DFFHQNx1) with clock and data
tied low. They are on no chain, and ``pmc_scan.txt`` lists them in
``spare`` records after the chains, so a test program finds the same 9,040
scan cells in the same order as in 2.0.

Release 2.1.1
-------------

Release 2.1.1 is the 2.1 part with two reset values changed in the metal
masks alone (specification, Release 2.1.1: reset values in metal). SETTLE
resets to 0x0140 (320) and the six idle waits T_CLKSTOP_IN to
T_CLKSTOP_OUT to 20, so that from reset a higher ratio goes out 321 ns
after the regulator accepts a code and each idle wait takes 22 ns, as in
1.1.1 (321.25 ns and 22.5 ns at 800 MHz). Every other register, field and
port behaves as in 2.1, cycle for cycle.

What changes for the SoC is the netlist, the metal layers of the GDS, the
SPEF and the timing views: seven spare inverters and seven spare NAND2 of
2.1 now drive the data inputs of the seven changed flip-flops, and their
ties and wires changed. The cells, their places, the fill and every layer
below M1 are those of 2.1, and the pins, the outline and the abstract are
those of 2.1, 2.0 and 1.1.1. ``make handoff`` writes the 2.1.1 views into
``build/pmc_1g-reset-values/handoff/`` with the file names of 2.0, runs
every check of 2.1 on them, compares the cells and the layers below M1
with the committed base record of 2.1, and adds ``pmc_spares_used.txt``,
the spares that the change took, each with its flip-flop and its distance
from it. The procedures of sections Memory BIST and Scan are unchanged;
the changed bits stay on their chains at their places.

Firmware for a 2.1.1 part still takes the grade from the SoC, as for 2.0
and 2.1, and still writes the energies per interval of the time-based
fields (section Release 2.0, Time-based registers). Of the cycle counts,
SETTLE and the six waits need no write to keep the 1.1.1 times:

.. list-table:: Time-based fields at reset, release 2.1.1
   :header-rows: 1

   * - Register and field
     - Reset in 2.1.1
     - Time at 1.0 GHz from reset
     - To write at 1.0 GHz
   * - LIMIT0 to LIMIT2, PKG_MARGIN, DOM_MARGIN, the power ceilings of the
       V-F tables
     - as 2.0
     - per 64 ns interval
     - value times 0.8, as for 2.0
   * - K_DOMAIN, K_PKG0 to K_PKG2
     - 4
     - 2^k x 64 ns
     - as for 2.0 (no exact value; k is kept)
   * - SETTLE
     - 0x0140 (320)
     - 321 ns to a higher ratio
     - nothing for the 1.1.1 time; a value written for 800 MHz is scaled
       by 1.25, as for 2.0
   * - T_CLKSTOP_IN, T_FLUSH_IN, T_PGATE_IN, T_PGATE_OUT, T_FLUSH_OUT,
       T_CLKSTOP_OUT
     - 20
     - 22 ns each wait
     - nothing for the 1.1.1 time; a value written for 800 MHz is scaled
       by 1.25, as for 2.0
   * - IDLE_AUTO
     - 0 (off)
     - n x 64 ns
     - value times 1.25, rounded up, as for 2.0

Firmware that already writes SETTLE = 0x0140 and 20 into the waits, as
section Release 2.0 asks, works unchanged on 2.1.1. A test program that
reads the reset values expects 0x0140 and 20 on 2.1.1 and 0x0100 and 16 on
2.0 and 2.1.

Release 2.2
-----------

Release 2.2 is the 1.0 GHz part with the function of release 2.1.1, cycle
for cycle at every port and with the 2.1.1 reset values, built again from
RTL with clock gating for power (specification, Release 2.2: power
recovery at 1.0 GHz). It drops into the place of 2.1.1: the outline, every
pin, the M7 bands and the abstract are those of 1.1.1, and the
constraints, port budgets, derates and test procedures are those of 2.0.

What changes for the SoC
~~~~~~~~~~~~~~~~~~~~~~~~

Nothing changes at the pins. The netlist, the GDS, the SPEF and the timing
views are new, since the block is implemented again, and the clock tree
is new: 291 register gates and 18 memory gates hang on it, so the clock
arrivals at the registers, which the port budgets count from, move:

.. list-table:: Mean clock arrival of clk at the registers (sign-off)
   :header-rows: 1

   * - Corner
     - Release 2.2 (run 31)
     - Release 2.1.1 (run 28)
   * - SS
     - 319.8 ps
     - 287.8 ps
   * - TT
     - 233.5 ps
     - 212.1 ps
   * - FF
     - 184.3 ps
     - 169.2 ps

A top that times the block with its views reads these arrivals from the
views (section Using the timing views); nothing else changes for it. The
spare clusters are placed as in 2.1, by the same query, at new places
(``pmc_spares.txt``). Firmware is that of 2.1.1.

Power
~~~~~

The figures are the sign-off power check's at TT on the named bench run,
with activity from a simulation without delays, so glitches are not
counted. The macros' figure is the requirements' estimate (1.5 mW for each
256x32 macro and 0.625 mW for each 64x28 macro, 25.25 mW in all, as if
every macro were accessed in every cycle) plus what the kit's macro
Liberty charges.

.. list-table:: Power of release 2.2 by mode (mW, TT)
   :header-rows: 1

   * - Run
     - Standard cells
     - Macros, estimate
     - Macros, Liberty
     - Total
   * - workload (``+test=workload``), run 31
     - 7.53
     - 25.25
     - 6.83
     - 39.61
   * - MBIST (``+test=mbist``)
     - 12.75
     - 25.25
     - 14.42
     - 52.41
   * - idle sequencing (``+test=idle``)
     - 7.31
     - 25.25
     - 6.36
     - 38.92

The locked bench has no run in which every domain stays in idle with the
ring quiet; its ``idle`` run sequences domains in and out of idle with
ring accesses, and stands in for an idle case here. Release 2.2.1 adds a
run with every domain at rest, whose power replaces this figure (section
Release 2.2.1). Release 2.1.1 spent
13.36 mW in its standard cells and 89.38 mW in all on the workload.

Static IR drop at the workload's power is 1.02 % on VDD and 1.04 %
on VSS (at most 3 %), against 2.56 % at most in 2.1.1. The MBIST and
idle figures come from sign-off power runs of the same layout, rebuilt from
the same commit in a trial folder (``-D workload=RUN``).

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each macro is clocked only in the cycles in which its chip enable is high,
whoever drives it (function, ring or BIST): a gate in the SRAM wrapper,
opened by the chip enable that reaches the macro, stands before its clock
pin. On the workload the weight macros see 13.3 % of the ``clk`` edges,
the telemetry macros 1.4 % and the V-F tables about 24 %. The kit's macro
model charges its clock-pin energy at every edge, chip enable high or low,
so in that model the gates take the macros from 50.8 mW to 6.83 mW.
That saving belongs to the model. A production SRAM draws far less at an
edge with the chip enable low than at an access, so on silicon the gain
will be a small part of this, and the requirements' estimate above is
still applied to every macro as if it were accessed in every cycle. The
standard cells' saving, from 13.36 to 7.53 mW, does not depend on
the macro model. The memory BIST and the collars' test paths are unchanged
for the test program: every BIST access opens its macro's gate, March C-
still takes 7,685 cycles, and the gates in scan are described in section
Clock gates in scan.

Release 2.2.1
-------------

Release 2.2.1 is release 2.2 with its verification completed. The
netlist, the GDS, the SPEF, the abstract, the timing views, the SDC of
each mode and the MBIST, scan and spare descriptions are those of 2.2, and
nothing changes for the SoC. The testbench now has a run in which every
domain rests in idle, and its power replaces the idle sequencing run's as
the idle figure.

.. list-table:: Power of release 2.2.1 by mode (mW, TT)
   :header-rows: 1

   * - Run
     - Standard cells
     - Macros, estimate
     - Macros, Liberty
     - Total
   * - workload (``+test=workload``)
     - 7.51
     - 25.25
     - 6.83
     - 39.58
   * - MBIST (``+test=mbist``)
     - 12.75
     - 25.25
     - 14.42
     - 52.41
   * - all domains at rest (``+test=all_idle``)
     - 6.62
     - 25.25
     - 6.67
     - 38.54

At rest every domain is at depth 3, reached by automatic entry, with no
events and no ring traffic, and the limiter on with a table in place, as
firmware leaves an SoC at rest. The standard cells' 6.62 mW is then
almost all clock: 2.79 mW in the clock tree and its gates and 3.49 mW in
the flip-flops that stay on ``clk``. The macros still draw 6.67 mW by
their Liberty, since the estimator reads its weights, the limiter its
table and the telemetry writes a word in every interval while LIMIT_EN is
set. The workload figure moved from 7.53 to 7.51 mW because its rise
section now runs the caps from 0 to 31. The figures are those of the
sign-off power check on the 2.2.1 source (run 33).
