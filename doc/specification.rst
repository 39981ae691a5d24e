PMC specification
=================

The power management controller (PMC) of the eight-domain client SoC is one
flat block, ``pmc``, built in ASAP7 and clocked at 1.0 GHz in release 2.0
(800 MHz in releases 1.0 to 1.1.1). It counts
activity events from eight power domains (six core clusters, graphics and
the uncore), turns them into an energy estimate per domain in every
64-cycle interval, holds the package under three power limits by moving
each domain's V-F cap, and sequences each domain in and out of idle.
Eighteen SRAM macros hold the weights, the V-F tables and the telemetry
history. Software reaches the registers and memories over a byte-wide
register ring on its own 250 MHz clock. Memory BIST and eight scan chains
are built in.

Everything visible at the pins is specified in the PMC interface document.
This document gives the structure behind it, the clocks and resets, the
floorplan, and the sizes and margins that follow from the requirements. It
ends with the way release 1.1, which adds a thermal throttle, was built on
the signed-off database of release 1.0, with what changes for the 1.0 GHz
grade of release 2.0, and with the releases built on it since, up to 2.3.

Data flow
---------

Every interval is 64 ``clk`` cycles. The event counters add the domains'
2-bit counts every cycle. At the start of an interval the estimator reads
every counter once, in a fixed slot, multiplies each pair of counts by the
two weights of the domain's present V-F point and adds the products into a
32-bit accumulator per domain. The limiter then updates the running
averages, steps each domain's cap, and passes a target to the command
logic, which drives the clock ratio and regulator outputs in a safe order.
Telemetry records one word per domain per interval. The idle sequencers run
independently of the estimate, on commands from the ring or after a number
of quiet intervals.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``pmc_event_counters``
     - 8
     - registers the domain's 32-bit event bus, keeps sixteen 8-bit
       counters, reads and clears a pair per slot
   * - ``pmc_estimator``
     - 1
     - slot sequencer, counter select, weight address registers beside each
       weight macro, per-domain accumulators, ring access to the weights
   * - ``pmc_mac_lane``
     - LANES
     - two 8x16 multiplies and their sum per cycle, pipelined
   * - ``pmc_limiter``
     - 1
     - domain and package averages, limit compare, caps, table swap and
       prefetch, ring access to the tables, hot flags (release 1.1)
   * - ``pmc_vf_command``
     - 1
     - per-domain ratio outputs and the shared regulator channel
   * - ``pmc_idle_sequencer``
     - 8
     - clock-stop, flush and power-gate handshakes with timers
   * - ``pmc_telemetry``
     - 1
     - one word per domain per interval, circular over 256 intervals
   * - ``pmc_thermal_sync``
     - 1
     - two-flop synchronizers and a two-sample agreement filter
   * - ``pmc_ring_node``
     - 1
     - ring_clk: forwards the ring, answers packets for node 3
   * - ``pmc_ring_bridge``
     - 1
     - one request at a time between ring_clk and clk
   * - ``pmc_registers``
     - 1
     - register file and the decoder for ring access to the memories
   * - ``pmc_mbist_controller``
     - 1
     - memory handover, March C- sequencer, sessions, per-memory result
   * - ``pmc_mem_collar``
     - 18
     - functional or BIST input select, read compare, test observation
   * - ``pmc_sram_256x32``, ``pmc_sram_64x28``
     - 16, 2
     - wrappers around ``fakeram7_256x32`` and ``fakeram7_64x28``
   * - ``pmc_clock_gate``, ``pmc_sync``, ``pmc_reset_sync``
     - many
     - wrappers around the ICG cell, synchronizer flops and reset
       synchronizers

Each unit has a registered boundary toward every other unit, because most
of them sit tens of microns apart. The memories' functional inputs are
registered by the unit that owns them, in registers placed beside the
macro, and pass through the collar without another register.

Estimator and lanes
-------------------

Eight domains with eight event pairs each make 64 pair products per
interval, so with ``L`` lanes one estimate takes ``64/L`` slots (16 at four
lanes). Lane ``k`` serves domains ``k*8/L`` to ``(k+1)*8/L - 1``, and in slot
``s`` it reads pair ``s mod 8`` of domain ``k*8/L + s/8``. Every counter is
therefore read exactly 64 cycles after its previous read, and its largest
count is 3 x 64 = 192, which fits in 8 bits.

The weight word address is ``{sent index, pair}``. The sent index of a domain
is copied into an address register beside its weight macro at the interval
boundary, so it never changes during an estimate. The sequencer issues each
slot's weight address ahead of its counter read by the difference of the two
latencies, so the counts, the weight word and a domain tag meet in the
lane's input registers in the same cycle.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - IN
     - weight word, both counts and the domain tag registered in the lane
   * - M1
     - partial products of both 8x16 multiplies compressed to carry-save
   * - M2
     - final addition of both products and their sum (25 bits)
   * - ACC
     - addition into the domain accumulator (32 bits)

The largest estimate is 16 x 192 x 65535 = 201,323,520, under 2^28, so a
32-bit accumulator cannot overflow and the package sum of eight estimates
fits in 32 bits. Each lane has its own clock gate, open while a slot is
issued to the lane or any stage holds valid data, so the drain is never cut.
At four lanes a lane is idle about 42 of 64 cycles.

Limiter and commands
--------------------

The rules are in the interface document, sections Limiter and Commands.
The structure behind them is as follows.

Each average is held with ``k`` fraction bits, ``A = avg * 2^k``, and updated
as ``A += sample - (A >> k)``, so a sample smaller than ``2^k`` still counts.
With ``k`` up to 15 a domain average needs 28 + 15 = 43 bits and a package
average 32 + 15 = 47 bits. The package update is the one-cycle feedback
loop: one 3:2 compressor and one 47-bit adder. A new ``k`` is applied by
shifting ``A`` one bit per cycle in the cycles before the update, so the
value ``A >> k`` that the compare reads is kept.

The limiter decides from table entries read ahead. Right after each cap
update it lets a pending swap take effect, latches the requested indices,
and reads four entries per domain from the active table: the requested
index, ``max(min(cap, req) - 1, 0)``, ``cap`` and ``min(cap + 1, 31)``. These
are every point that the next update can choose or compare against. The 32
reads take 32 cycles and end well before the next estimate at every lane
count, so no table read lies between an estimate and its commands.

Latency from the interval boundary at four lanes, against the requirement of
40 cycles:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 0 to 15
     - 16 slots
   * - 16 to 22
     - counts and weights reach the lanes, pipeline drains, last
       accumulation; the estimates change at edge 22
   * - 23
     - estimates valid, pair sums of the package total
   * - 24
     - domain averages, package sum
   * - 25
     - package averages (the one-cycle loop)
   * - 26
     - limit compare
   * - 27
     - cap and target
   * - 28
     - goals loaded into the command logic
   * - 29
     - falling domains send ``vf_valid``, the first rising domain sends
       ``vreg_valid``
   * - 30 to 36
     - further rising domains on the regulator channel, one per cycle

The bench figure is the largest, over the domains whose point changed, of
the cycles from the boundary to the domain's first command, with
``vreg_ready`` high. With all eight domains rising it is about 37 cycles. At
two lanes the slots take 16 cycles more, which the requirements allow.

The command logic keeps for each domain the ratio and index it last sent,
the voltage code the regulator last accepted, a settle timer and a goal. A
ratio that is not above the last one sent is always safe, because the
supply cannot be lower than it was when that ratio was sent, so falls never
wait for the regulator. A higher ratio waits until the regulator has
accepted a code at least as high as the point needs and the supply has
settled. A regulator command is presented with the goal of that moment and
stays unchanged until it is accepted. These rules close the hazards of a
replaced rise, of a busy regulator and of non-monotonic tables (design
review table, DR-4, DR-7 and the later cases).

Thermal throttle
----------------

Release 1.1 lets the limiter throttle a domain that runs hot. In release
1.0 the filtered temperatures only reach the TEMP registers and the
telemetry. Each domain gets a hot flag, which is set when the domain's
filtered temperature rises above TRIP and cleared when it falls to RELEASE
or below (and not above TRIP). A RELEASE below TRIP gives the flag
hysteresis. While its flag is set, a domain's cap steps down in every
interval as if the domain were over its ceiling, and it never steps up. The
package limits, the ceilings and everything else in the limiter work as
before. The exact rule is in the interface document, section Thermal
throttle.

The eight flags are registers in the limiter. They are updated at the edge
at which the limiter takes its copy of LIMIT0 to LIMIT2 for the limit
compare (the end of cycle 23 at four lanes), from the TEMP values and the
THERM_LIMIT value of that cycle. The flags are therefore registered well
before the limit compare in cycle 26 and the cap step in cycle 27, which
read them. No step of the latency table above moves, so the latency from
the interval's close to the goals stays at 28 cycles, and the bench's
figures close_to_command_cycles (28) and estimate_cycles (8) must read the
same as in release 1.0.

``rst_n`` clears the flags and resets THERM_LIMIT to 0x03FF03FF, that is
TRIP and RELEASE both 1023. No 10-bit reading exceeds 1023, so no flag can
be set, and after reset the block behaves exactly as release 1.0 until
software writes a lower TRIP. While LIMIT_EN is 0 the flags hold, like the
caps, and THERM_HOT shows them as they were at the last update.

As an example, take TRIP 600 and RELEASE 560 (THERM_LIMIT 0x02300258) and
a domain with cap 20 and requested index 31. While its temperature stays at
or below 600 the flag stays clear. At the first update at which TEMP reads
603 the flag is set, and the cap steps down to 19 in the same interval,
then to 18, 17 and so on, one point per interval. When the domain has
cooled to 575 it is still hot, because 575 is above RELEASE. At the first
update at which TEMP reads 560 or less the flag clears, and from that
interval on the cap follows the power limits again, rising at most one
point per interval.

Five interactions of the flags with the rest of the PMC are stated in the
interface document, section Thermal throttle, and the bench checks each of
them. They all follow from two facts of the structure. The flags load only
on the update edge and only with LIMIT_EN set in that cycle, and the update
stages that lead to the cap step are cleared as soon as LIMIT_EN is 0. So a
LIMIT_EN that falls on the update edge still lets the flags load but stops
the cap step, one that rises there starts neither before the next
interval, a BIST run (which clears LIMIT_EN) freezes the flags, and either
reset clears them together with THERM_LIMIT. The table
swap sits at step 8, after the step and the target, so a hot domain's step
in the swap interval still uses the old table's entry.

Idle sequencers
---------------

Each sequencer walks the three handshake pairs in order on entry and in
reverse on exit, each followed by its programmable wait. It turns only
between steps. Its requests hold through a reset of the main domain alone,
so a handshake in progress is never withdrawn, and they load their
acknowledges in a power-on reset, when both resets are asserted. After a
reset the sequencer waits for every acknowledge to match its request and
takes its depth from the levels. A power-gated domain therefore keeps its
clock stopped and its rail gated through a PMC reset.

Register ring and clock crossings
---------------------------------

The ring node runs on ``ring_clk``. It forwards every byte two cycles after
it arrives and answers packets for node 3 in place. Reads are split into a
request and a RESULT packet, because read data cannot return within the
two-cycle forwarding delay. The bridge carries one request at a time to
``clk`` with a toggle handshake, the request held stable in ring-side
registers until the acknowledge returns.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Scheme
     - Bound
   * - ring request toggle into ``clk``, acknowledge toggle into ``ring_clk``
     - two-flop synchronizer
     - ``set_max_delay`` of one ``clk`` period
   * - ring request (write, address, data) and response (data, error)
     - held stable, qualified by the synchronized toggle
     - ``set_max_delay`` of one ``clk`` period
   * - ``rst_n`` into both clocks, ``ring_rst_n`` into both clocks
     - reset synchronizer of two plain flops
     - ``set_max_delay`` of one ``clk`` period
   * - ``therm_temp``
     - two-flop synchronizer and two-sample filter
     - ``set_max_delay`` of one ``clk`` period
   * - ``bist_mode`` into ``clk``
     - two-flop synchronizer
     - ``set_max_delay`` of one ``clk`` period
   * - ring half in reset (a ``ring_clk`` flop) into ``clk``, for the main
       reset's entry
     - two-flop synchronizer
     - ``set_max_delay`` of one ``clk`` period

Resets
------

Each reset pin is sampled by two plain flip-flops in each clock that needs
it, so that both assertion and release reach the logic as synchronous
events, and the logic uses a synchronous reset (ASAP7's scan flops have no
asynchronous reset). A reset asserted between two edges therefore cannot
reach some bits of a register and not others, and the reset net is timed
from the synchronizer's last flop like any other data path. In
``test_mode`` the synchronizers are bypassed, so scan controls the reset
from the pin.

The bridge is reset as one unit: its main half is held in reset while
``rst_n`` or the synchronized ``ring_rst_n`` is asserted, and its ring half
while ``ring_rst_n`` or the synchronized ``rst_n`` is asserted. The ring
node decides a READ or WRITE on the ring half's busy flag, which its reset
sets, so the logic behind the bridge must not be reset before the ring half
is. A ``ring_clk`` flop therefore records that the ring half is in reset,
for either reset, and a two-flop synchronizer carries it into ``clk``,
where it enables the assertion of the ``rst_n`` synchronizer. The ``clk``
copy of ``ring_rst_n`` enables it too. With ``ring_rst_n`` low the ring
node itself is reset at the edge at which an answer given after the fall
would leave its output register, so no ACCEPTED reaches the ring for a
request that the reset drops, and a power-on reset acts within the first
``clk`` edges as in release 2.2.1. Release is not held, and ``test_mode`` still drives the reset from the pin. Requests
are answered BUSY until both halves are out of reset, so a reset of one
side alone cannot replay a request. A request that is still outstanding
when the ring half enters reset is dropped, which the interface document
states with its window (section Clocks and resets, What a reset does).

The ring half clears its request toggle at the edge at which it sets the
flag, and both reach ``clk`` through synchronizers of the same depth. The
main half is therefore reset at the very edge at which it would take the
changed toggle as a new request, and even a toggle that resolves one edge
early leaves the register file no edge to start the access.

Minimum reset length
    A reset must be seen by every synchronizer that samples it, and then
    act at one edge of the logic. The ``clk`` synchronizer needs the level
    at one edge and the logic enters reset two edges later, 3 cycles. The
    ``ring_clk`` synchronizer of a reset needs the level over two
    ``ring_clk`` edges to be sure of one clean sample, and the bridge's
    ring half then acts one edge later, 3 ``ring_clk`` cycles. For
    ``ring_rst_n`` that is all. ``rst_n`` reaches the main logic only
    through the ring half: the flag set at that edge takes three more
    ``clk`` edges, and the ``clk`` synchronizer of ``rst_n`` must still
    sample the pin low at the first of them. ``rst_n`` thus has to stay low
    for 3 ``ring_clk`` cycles plus 1 ``clk`` cycle, and its entry takes up
    to 3 ``ring_clk`` cycles plus 3 ``clk`` cycles after the fall. Every
    pipeline (the lanes, the limiter, the command logic, the ring node) is
    cleared by that one edge. We round up to 16 ``clk`` cycles and 4
    ``ring_clk`` cycles, whichever is longer, for ``ring_rst_n``, and to 16
    ``clk`` cycles and 6 ``ring_clk`` cycles for ``rst_n``, so that the
    entry always comes while the pin is still low. At 1.0 GHz and 250 MHz
    that is 16 ns for ``ring_rst_n`` and 24 ns for ``rst_n``. In scan
    shift, at 100 MHz on both clocks, it is 16 cycles for both.

Memories and BIST
-----------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Contents
     - Placement
   * - ``fakeram7_256x32`` weights
     - 8
     - per domain, 32 points x 8 pairs, two 16-bit weights per word
     - middle row
   * - ``fakeram7_256x32`` telemetry
     - 8
     - per domain, last 256 intervals
     - south row
   * - ``fakeram7_64x28`` V-F tables
     - 2
     - table A and table B, active and shadow by turns
     - east region

The kit's Liberty for these macros is typical only, so timing uses a 10%
derate on them, and every figure that rests on them is an estimate. The
kit's model of the 256x32 macro ORs writes into the old word and the 64x28
has no model, so the project uses its own models.

March C- makes 10 operations per word, so a 256-word macro takes 2,560
cycles. Three sessions of at most six macros each (weights 0 to 5; weights
6 and 7 with telemetry 0 to 3; telemetry 4 to 7 with both tables) take 7,680
cycles plus the session changes, against the limit of 9,000. The 64-word
tables run in the third session and take part in each sweep only at
addresses below 64, so each element still visits every table word once in
its order. Each collar registers the broadcast command next to its macro, so
the controller's broadcast has a full cycle per hop. In ``test_mode`` the
collar's read data mux selects an observation register that captures the
XOR of the macro's inputs, so the macro's inputs are observable and its
outputs controllable in capture.

``bist_mode`` passes a two-flop synchronizer in ``clk``, and every use takes
the synchronized copy. The collars do not switch on that copy. Their input
select is a register of the BIST controller, which takes the memories over
only at an edge at which no functional access is in flight: no ring memory
access at the register file, no estimator interval between its first weight
read and its estimate, no limiter step or table read-ahead and no telemetry
write. So a macro never takes a mix of functional and BIST inputs, a
functional access is never cut, and the macro inputs change only right after
``clk`` edges. Both the BIST and the functional paths into the macros are
therefore timed in func and mbist. Ring memory accesses are refused while
the synchronized copy or the hold is 1, so the handover waits only for those
that started before, and an interval that would start its weight reads in
that time reads none and gives no estimate. Nothing downstream therefore
uses a word from a memory that BIST owned. The collars compare BIST reads
only, and a start counts only while the memories are held.

The longest wait for the handover comes when ``bist_mode`` rises just as an
interval starts its weight reads: the reads and the estimate (14 edges at eight
lanes), the limiter's step and its 32 table reads, 56 edges in all from the
first edge that samples ``bist_mode`` at 1. A ring access that started before
the refusal adds a few edges at most to a read-ahead that was already under way
then, so it never makes the wait longer. We ask for ``bist_start`` 64 cycles
after ``bist_mode``, which leaves 8 cycles of margin. When ``bist_mode`` falls
the sequencer stops at once, and the select returns four edges later, once the
last operation issued has passed the broadcast and collar registers and its
read has been compared. The interface document, section Memory BIST, gives the
edges.

Scan
----

Eight chains within 10% of each other in length are stitched by location
after the first global placement. The ``ring_clk`` flops sit at the end of
one chain behind a lockup latch. No chain ends on a synchronizer's first
stage. Clock gates take ``scan_en`` on their test enable. ASAP7's scan flop
has an inverting output, so the chains invert between flops, which the
test program takes into account.

Shift and capture run both clocks at 100 MHz in phase, and every path
between the two clocks is then an ordinary one. The ``ring_clk`` tree
serves a few hundred registers and would arrive well ahead of the ``clk``
tree, so the flow delays it at its root to the latency of ``clk``. Paths
from ``ring_clk`` into ``clk`` then need no hold repair in test, and
functional timing is unchanged, because the ring ports count from the ring
registers' own clock arrival and the crossings ignore latency. The
procedures and the scan and MBIST description files are given in the
integration notes.

Floorplan
---------

The outline is a 3:2 rectangle, east-west long, sized for 52% utilization
(standard cells and macros over the core) at the first placement, and frozen
at RTL freeze. At the planned 48,000 cells (about 6,300 um^2) and 5,794 um^2
of macros (16 x 351.1 and 2 x 87.8), the core is 12,094 / 0.52 = 23,260
um^2, or about 186 x 124 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - four slices, west to east, about 36 um each
     - slice ``k`` holds domains ``2k`` and ``2k+1``
   * - north band of each slice, about 25 um
     - event registers, counters and idle sequencers of its two domains,
       under their north pins
   * - middle row of each slice
     - weight macros ``2k`` (mirrored, pins east) and ``2k+1`` (pins west)
       facing an 18 um channel that holds the lane, the weight collars and
       the address registers
   * - horizontal channel, about 12 um
     - between the two macro rows
   * - south row of each slice
     - telemetry macros ``2k`` and ``2k+1``, facing a channel in the same
       way, flush with the south edge
   * - east region, about 44 um
     - limiter, V-F tables (pins facing the limiter), command logic under
       the east pins, register file, ring node, bridge, BIST controller and
       thermal synchronizers near the south-east pins

A slice is 8.36 + 18 + 8.36 um of macros and channel plus the 1 um gap to
the next slice, 35.7 um. The two macro rows, the channel between them and
the north band take 42 + 12 + 42 + 25 = 121 um of the 124 um height. The
west slice starts at the west edge, which has no pins. Placement blockages
keep standard cells out of the macro halos and of the channel mouths where
the global router shows overflow.

Clocks, power and layers
------------------------

The ``clk`` pin sits in the middle of the south edge of the east region and
``ring_clk`` beside the ring pins. The macros' clock pins hang on the
register tree, so a macro and the flops that feed it are balanced. Up to
release 2.1.1 clock gates sit on the lanes, the idle sequencer timers and
the register file. Release 2.2 gates most registers and every macro (see
Release 2.2).

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that
the SoC grid joins at M9. M7 carries no power. One third of the M7 tracks,
in evenly spaced vertical bands, is blocked for the SoC fabric buses. M6 and
M8 both run east-west, so each M8 strap lies over an M6 strap of the same
net and is joined to it by V6 and V7 stacks only at x positions between the
reserved M7 bands, where the M7 landing pads take no reserved track.
Signals route on M2 to M7. Static IR drop is at most 3% on each rail at the
workload's power, with 1.2 mW on each 256x32 macro and 0.5 mW on each 64x28
macro.

The bands are kept open in the abstract that the SoC's router reads. It
obstructs M1 to M6 over the whole die, and M7 everywhere except one opening
over each band, over the full height of the block. The opening's edges come
from the M7 track grid (pitch 0.064 um, first track at x = 0.016 um) and the
technology's M7 rules, so that a chip wire of the default width (0.032 um)
on a band's outer track keeps its spacing to the block's obstruction. The
technology spaces an obstruction by its real width, and at over 2.7 um the
obstruction is a wide shape, for which the spacing table asks 0.072 um at
every parallel run length. An opening therefore reaches 0.016 + 0.072 =
0.088 um beyond the centres of the band's outer tracks, rounded outwards to
the 0.001 um manufacturing grid, which puts band ``k`` (0 to 20) at 3.000 +
9.216 ``k`` to 6.184 + 9.216 ``k`` um from the west edge. Each opening also
covers the block track next to the band on either side. The router leaves
those tracks empty, because the band's routing blockage is a wide shape too,
and the abstract's script stops if any M7 wire, via or pin of the block lies
in an opening. In both releases the nearest block M7 shape is 0.024 um
outside.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Left for the block at 1,250 ps
   * - north inputs (events, acknowledges)
     - 680 ps before the edge
     - 570 ps less uncertainty and the input register's setup
   * - north outputs (idle requests)
     - 625 ps after the edge
     - 625 ps less uncertainty and clock-to-output
   * - east outputs (ratio, regulator)
     - 560 ps after the edge
     - 690 ps less uncertainty and clock-to-output
   * - ``vreg_ready``
     - 500 ps before the edge
     - 750 ps, which the round-robin choice of the next command uses
   * - ring pins
     - 1,600 ps of 4,000 ps
     - 2,400 ps

Every input port is registered at once and every output port comes from a
flip-flop, so each budget covers a wire and at most a buffer tree.
Requirements for paths into and out of the macros (60 ps of setup slack at
SS with BIST and scan inserted) are met by registering the address beside
the macro and the read data in the consumer's first stage.

The timing views that the SoC reads in place of the layout must agree
with flat timing of the layout within 5 ps of slack at every port they
carry, for setup, hold and clock to output, rise and fall apart, at each
corner. A view gives each input one lumped pin capacitance and reads its
check tables between slew points, where the layout has the port wire's
resistance, so the driving cell and the check differ slightly. On the
long unbuffered input ``scan_in[1]`` (15 fF in the view) this comes to
4.2 ps at most, every other input stays within 2.2 ps and every output
within 0.9 ps. The 5 ps limit covers that and still fails a view written
at the wrong corner (over 300 ps) or one without the block's derates (up
to 32 ps).

Release 1.1 as an ECO
---------------------

Release 1.1 is built as a functional ECO on the signed-off release 1.0
database, so the 1.0 layout stays in place except where the thermal
throttle needs new logic. The 1.0 RTL, testbench, constraints and flow
scripts stay as they are, and make still builds release 1.0 from them.
The change is held as patches in ``eco/thermal`` (one for the RTL, one for
the reference model and the testbench), which make applies to a copy of
the sources under ``build/``. The ECO script then works on the routed 1.0
database in these steps:

1. Synthesize the patched RTL with the project's synthesis script.
2. Find the changed registers. A register-by-register equivalence check
   of the 1.0 and the patched synthesized netlists gives the registers
   whose next state differs (``refused`` of the register file), and every
   register whose input cone reaches a new register is changed too (the
   20 THERM_LIMIT and THERM_HOT bits of the read value, and the step-down
   and step-up flags of the eight domains).
3. Copy the fan-in cones of the new and changed registers into the 1.0
   database, matching registers by name and ending each cone on the nets
   of 1.0 registers, ports and macro outputs. A new or changed clock-gate
   enable cone would be copied like a register cone; this patch has none.
   Each 1.0 net that the copied cones read gets a buffer of its own beside
   its driver, so that a 1.0 path sees one added pin and no added wire.
4. Sweep the gates that are left without a load.
5. Remove the filler cells, and lock every other 1.0 cell until the end.
6. Place the new cells, each first at the centre of the cells it connects
   to, then spread into the free sites by the global placer with the 1.0
   cells as obstacles, and legalized.
7. Connect each new flip-flop to the clock net that the patched netlist
   gives it. THERM_LIMIT goes on the register file's gated write clock and
   the hot flags on the free ``clk``. An existing leaf buffer of the clock
   tree takes at most two added clock pins, because every added pin raises
   the delay and slew of that leaf for all the 1.0 sinks it already drives.
   Where the nearest leaf of the right clock net would take more, the new
   sinks get a new leaf buffer, the same cell as that leaf's driver (BUFx4
   or BUFx8 in this tree),
   driven from that leaf's input net.
8. Stitch each new flip-flop into the scan chain just ahead of the nearest
   1.0 ``clk`` flip-flop, taking over its scan input and enable. The chains
   stay within 10% of each other in length.
9. Route the touched nets, extract, and repair timing in two rounds, with
   every 1.0 cell kept as it is, so that only new buffers and the sizes of
   new cells change. Setup is repaired to a margin of 10 ps and hold to
   5 ps, so that 1.0 paths that the change did not move keep what they
   have. The last hold repair of release 1.0 then runs in the test view
   with the same 5 ps margin.
10. Route incrementally, fill again and write the GDS.

The whole design is then timed again in all four modes at SS, TT and FF,
clock-pin slew included, because added clock load moves the arrival of the
old sinks too.

The ECO has its own sign-off configuration, ``pmc-thermal``
(``signoff/pmc_thermal.toml``). It includes
the same locked limits as release 1.0 and adds a frozen table against the
1.0 final database, which compares the ports, the pins and their order,
the outline, the placement and the clock tree. The table names its
exceptions with their reason: the swept gates, which have lost their
loads, and the new flip-flops and leaf buffers, which are new clock-tree
sinks and cells. The fillers are removed and placed again, and the
placement comparison leaves them out. The table is written from the ECO
script's record by ``eco/thermal/frozen_table.py``, and the sign-off run
holds the committed copy to the one it builds. Its goals are that no non-filler 1.0
cell moves and that the ECO adds at most twice the patch estimate in
cells. The estimate is the number of cells in
the copied cones of the patched synthesis, with the new registers: 2,851
cells, so at most 5,702 may be added (run 18, ``runs/18-thermal-eco.rst``). Every hand-off view of release 1.1 (GDS,
LEF, Liberty, netlist, SPEF and SDC) and both test descriptions are built
from the ECO's database, never mixed with those of release 1.0. ``make
signoff`` builds release 1.0, applies the ECO and runs both sign-off
configurations.

Release 2.0 at 1.0 GHz
----------------------

Release 2.0 runs ``clk`` at 1.0 ns with the function of release 1.1.1,
cycle for cycle, and must drop into the place of 1.1.1 on the chip. It is
built again from the 1.1.1 RTL, with the outline, floorplan, grid and M7
bands of 1.x. ``ring_clk`` stays at 4 ns, and shift and capture at 10 ns.

The SoC's wires to the block do not change, so the port budgets keep their
1.x values in picoseconds and the block's share of each path shrinks by
250 ps. The test pins take half a ``clk`` period (500 ps) in func and
mbist, and every crossing bound is one ``clk`` period (1,000 ps), which
still leaves a cycle of the taking clock spare.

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

Every signal pin is placed at the centre, on the layer and at the size
that the 1.1.1 layout gave it, taken from a reference written from the
1.1.1 final DEF and abstract. The pin placer cannot be left to choose,
because it sets the pins against a first placement that the thermal logic
of 1.1.1 changes. The floorplan check compares the die, every pin and the
M7 bands with that reference.

The outline is fixed, so utilization follows from the logic. The ceiling
at the first placement is 58 %: at 1.0 ns the trial placed 52.7 %, and
the global route stayed free of overflow when the design was grown to
62 % by buffers. The 2.0 layout places 52.7 % and routes at 54.2 %.

The repair after the clock tree and at global route aims at 40 ps of
setup slack, about what the step from estimated to extracted wires and
the flow's merged view cost, and pads hold to 10 ps at the fast corner.
Flat timing at the top reads a block's hold 4 to 6 ps worse than the block
alone, and the 10 ps keep that margin.

Every pin of both clock trees (buffers, clock gates and the clock pins of
registers and macros) has a slew of at most 100 ps, a tenth of the
``clk`` period, at each corner and in each mode. The sign-off command holds
the registers' clock pins to 60 ps at the typical corner.

Static IR drop is judged with 1.5 mW on each 256x32 macro and 0.625 mW on
each 64x28 macro, the 1.x figures scaled with the clock, and the
workload's power at 1.0 GHz.

Release 2.1: spare cells
------------------------

Release 2.1 is the 2.0 layout with clusters of spare cells on free sites,
so that a later fix can be made in the metal masks alone. The spares are
added by an ECO on the routed 2.0 database before its fill, which moves no
2.0 cell and changes no function. Every spare input is tied to a tie cell
of its own cluster and every output is open, so no spare toggles and the
clock trees are those of 2.0. No spare is on a scan chain.

The fixes we plan for are those of the register block and the control
logic, a few gates at a register:

.. list-table::
   :header-rows: 1

   * - Fix
     - Spares
   * - a reset value or a constant bit
     - an inverter and a NAND2 at the flip-flop's data input (or a NOR2
       and an inverter)
   * - a decode or an enable
     - an AOI22 or OAI22, with an inverter
   * - a count or compare bit
     - an XOR2
   * - a register stage
     - a flip-flop
   * - hold or slew on the new wiring
     - a buffer

The largest fix is one byte-wide field of a register, eight bits, each
with an inverter and a NAND2 near its flip-flop. The flip-flops of one
register lie close together (bit 2 of the six idle timers lies in a 7 x 7 um
area of the 2.0 layout), so the eight pairs must be found within 20 um.
A cluster therefore holds two inverters, two buffers, two NAND2 and two
NOR2, and one each of AOI22, OAI22, XOR2 and a D flip-flop, with a tie-high
and a tie-low cell. The clusters stand on a diamond lattice, every other
point of a 10 um grid, which puts every point of the core within 10 um of
a lattice point and, by area (800 um2 within 20 um against 200 um2 a
cluster), about four clusters within 20 um: eight of each paired type.

The masters are those the repair and synthesis already use, at RVT:
INVx2, BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2, DFFHQNx1, TIEHIx1
and TIELOx1. A cluster takes 1.44 um2. Lattice points inside a macro, its
halo or a channel mouth have no cluster, and the sites they would have
served get one of their own where the lattice leaves them more than 18.5 um
from a spare of some type.

.. list-table::
   :header-rows: 1

   * - Spares of 2.1 (run 27)
     - Count
     - Area
   * - clusters
     - 112 (98 on the lattice, 14 added)
     -
   * - INVx2, BUFx2, NAND2x1, NOR2x1
     - 224 each
     - 13.1, 16.3, 19.6, 19.6 um2
   * - AOI22x1, OAI22x1, XOR2x2, DFFHQNx1
     - 112 each
     - 16.3, 16.3, 18.0, 32.7 um2
   * - TIEHIx1, TIELOx1
     - 112 each
     - 4.9, 4.9 um2
   * - all
     - 1,568
     - 161.7 um2, 2.1 % of the 7,651.8 um2 of logic cells in 2.0

Every site of the core, outside the macros and their halos, lies within
20 um (Manhattan, from the site's centre to the spare's) of an unused
spare of each type. The spare check holds the layout to this, to the mix
of each cluster and to the ties.

Release 2.1.1: reset values in metal
------------------------------------

Release 2.1.1 is the 2.1 layout with two reset values changed, in the metal
masks alone. At 1.0 GHz the 2.0 reset values of SETTLE (256) and of the six
idle waits (16) give 256 ns and 16 ns, where release 1.1.1 at 800 MHz gave
320 ns and 20 ns. From 2.1.1 on SETTLE (0x000D) resets to 0x0140 (320), and
T_CLKSTOP_IN, T_FLUSH_IN, T_PGATE_IN, T_PGATE_OUT, T_FLUSH_OUT and
T_CLKSTOP_OUT (0x0028 to 0x002D) reset to 20, so that the regulator and the
idle handshakes keep the 1.1.1 times from reset, before firmware writes
them. Every other register, field and port behaves as in 2.1, cycle for
cycle.

Seven register bits change their reset value, each from 0 to 1: bit 6 of
SETTLE and bit 2 of each of the six waits. The times from reset are:

.. list-table::
   :header-rows: 1

   * - Wait
     - Cycles of ``clk``
     - 2.1 (reset values 256, 16)
     - 2.1.1 (reset values 320, 20)
   * - first settle wait: from the edge at which the regulator accepts a
       command to the edge at which a higher ratio goes out
     - SETTLE + 1 (the timer loads at the accepting edge and the ratio
       leaves one edge after it reaches 0)
     - 257 ns
     - 321 ns (1.1.1: 321.25 ns)
   * - idle wait: from the edge that first samples an acknowledge to the
       next request change
     - wait + 2 (the acknowledges are registered before use)
     - 18 ns
     - 22 ns (1.1.1: 22.5 ns)

The RTL of 2.1.1 is the 2.0 RTL with the two reset assignments of the
register file changed. Each changed bit is a scan flip-flop whose
functional data input takes the register's next value, which is 0 while
the register file is in reset. In the layout a spare inverter and a spare
NAND2 of a nearby cluster go ahead of that input, in the functional path
and so ahead of the flip-flop's scan multiplexer:
``D = NAND2(INV(next), main_rst_n)``, which is 1 in reset and the old next
value outside it. The reset net gains seven loads. No cell is added,
removed, moved or resized, and the fill stays that of 2.1: only tie
connections and wires change, so the masks below M1 are those of 2.1.

The paired proof holds the RTL change to these seven bits: with those bits
held at their 2.0 value in reset, the patched design equals 2.0 register by
register, every next state included.

Release 2.2: power recovery at 1.0 GHz
--------------------------------------

Release 2.2 is the next full-layer tape-out of the 1.0 GHz grade. It has
the function of release 2.1.1, cycle for cycle at every port and with the
2.1.1 reset values, and is built again from RTL with clock gating designed
in. The outline, pins and M7 bands are those of 1.1.1, and the spare
clusters are placed as in 2.1, by the same query on the routed database
before fill. Every target of 2.0 stands, and the power of the standard
cells on the workload at TT (``logic_power_mw``, the sign-off power less
the macros' share) must be at most 8.0 mW, 60 % of the 13.4 mW of 2.1.1.

In 2.1.1 the flip-flops took two thirds of that power, about 1 uW each from
their clock pins whether they loaded or not, and only 17 clock gates stood
before 9,040 flip-flops. The register groups changed in 3.5 % of the
workload's cycles on average (run 30).

Register gating
~~~~~~~~~~~~~~~

Every register group of about eight flip-flops or more whose load
condition in 2.1.1 is not true in every cycle is clocked through a
``pmc_clock_gate``. The gate's enable is exactly that load condition: the
OR of every condition under which the block assigns the register, with the
block's reset, the read slots and the returns to idle among them. The
block's body is that of 2.1.1, moved to the gated clock. So whenever the
gate is open the register takes the 2.1.1 next value, and whenever it is
closed 2.1.1 would have held it. A register that 2.1.1 assigns in every
cycle stays on ``clk``: the limiter's domain and package averages, the
telemetry write words and addresses, the thermal filter, the event buses'
input registers, the collars' observation registers and the pipeline
valids. The synchronizers, the BIST start detector and the BIST sequencer
and results, which take their clears from the BIST handover, stay on
``clk`` too. Each gate's test enable is ``scan_en``, so every flip-flop
shifts.

A domain's event counters are gated one counter at a time, on reset, the
domain's read slot or a non-zero pair of the registered event bus. In its
read slot a counter takes the slot's count, which is 0 for a zero bus, so
the slot must open the gate. A collar's BIST command registers are gated on
any broadcast bit or any command register at 1, which is every cycle in
which one of them can change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Behind gates
     - Gates
     - Mean enable share
     - Gated groups
   * - limiter
     - 2,446
     - 2,042
     - 56
     - 8.0 %
     - accumulators, copies of the estimates and limits, package samples,
       requests and table swap, prefetched entries and ceilings, step
       compare, caps and targets, ring read data, table write data
   * - estimator
     - 1,872
     - 1,827
     - 30
     - 10.2 %
     - lanes (as in 2.1.1), and one gate a slice for the estimates, points,
       weight addresses, lane counts and counter read pairs; ring words
   * - event counters
     - 1,416
     - 1,152
     - 136
     - 6.1 %
     - each counter, the read counts
   * - V-F command
     - 556
     - 507
     - 26
     - 0.5 %
     - goals, sent ratios, accepted codes, settle timers, command word
   * - register file
     - 511
     - 492
     - 6
     - 0.9 %
     - writable registers (as in 2.1.1), response, read value, address,
       memory request
   * - idle sequencers
     - 336
     - 168
     - 16
     - 0.2 %
     - timers (as in 2.1.1) with their done flags, quiet counts
   * - collars
     - 816
     - 194
     - 18
     - 3.5 %
     - BIST commands
   * - BIST controller
     - 71
     - 29
     - 1
     - 3.5 %
     - broadcast command
   * - telemetry
     - 387
     - 16
     - 2
     - 0.2 %
     - write pointer, read select
   * - thermal filter, ring, resets
     - 629
     - 0
     - 0
     -
     -
   * - all
     - 9,040
     - 6,427
     - 291
     -
     -

The enable shares are the cycles of the workload run in which each gate is
open, from ``make load-share``.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each macro's clock passes through a gate in its SRAM wrapper whose enable
is the chip enable that reaches the macro, whoever drives it (function,
ring or BIST). The wrapper ``pmc_clock_gate`` takes a drive parameter, and
the macro gates are ICGx4. The weight macros are then clocked in 13.3 % of
the workload's cycles, the telemetry macros in 1.4 % and the V-F tables in
24 %. The kit's macro Liberty charges its clock-pin energy on every edge,
chip enable high or low, so in its model the gating saves about 44 mW of
the macros' 50.8 mW. That saving is the model's: a production SRAM draws
far less at a clock edge with the chip enable low than at an access, so the
documents give it apart from the standard cells' saving, which is the
release's goal. The requirements' macro estimate (1.5 mW for each 256x32
and 0.625 mW for each 64x28 macro) is still added as if every macro were
accessed in every cycle.

A gate of the wrapper's fixed size in place of the 2.0 macro buffer would
drive the 25 fF clock pin with about 357 ps of slew at SS and take about
150 ps from the paths out of the macros. The macro gate therefore takes
its clock from the net one level above the leaf buffer of a free-running
register beside the macro, and a BUFx8 after the gate drives the pin, so
that gate and buffer stand in for the leaf buffer. The macro's inputs keep
the hold margin of the repair (10 ps at FF).

Clock tree
~~~~~~~~~~

The tree is built from this plan, by the flow's scripts around the tree
builder:

.. list-table::
   :header-rows: 1

   * - Step
     - Plan
   * - register gates
     - one gate a slice where a group's registers belong to several
       slices' domains (the estimator's estimates, points, weight
       addresses, lane counts and read pairs); each gate moves to the mean
       position of the registers it clocks, and the placement is
       legalized; a gate whose registers lie in more than one slice is
       reported with its sink count
   * - memories
     - gates and macros off the tree while it is built
   * - tree
     - BUFx4, BUFx8 and BUFx12 at LVT, clusters of 24 sinks, skew bound
       25 ps, clock wires estimated on M5; a tree below each gate
   * - memories after the tree
     - each macro gate on the net above a free-running register's leaf
       buffer, a BUFx8 to the macro pin
   * - ``ring_clk``
     - delay buffers at its root up to the mean latency of ``clk`` at SS
   * - limits
     - every clock pin at most 100 ps of slew at SS in every mode; skew
       between gated and free-running registers read at SS and FF

The tree that this gives in run 31 has three trunk levels of BUFx12 from
the ``clk`` pin (``clkbuf_0``, ``clkbuf_1_*``, ``clkbuf_2_*``), then one or
two leaf levels of BUFx12 and BUFx8 that drive the free-running registers
and the gates' clock pins, and below each gate a BUFx4 or BUFx8 level where
the gate clocks more than a few registers. Every clock pin has at most
62.7 ps of slew at SS. At SS the gated registers arrive at 318.3 ps on
average and the free-running ones at 310.6 ps, with 32.2 and 30.5 ps of
skew within each group, and 41.8 ps over all registers; at FF 181.7 and
179.4 ps. The memories arrive at 350.8 ps at SS, 35 ps after the
registers' mean; the worst path into or out of a macro keeps 167.9 ps at
SS against the 60 ps required (170.5 ps in 2.1.1). 43 gates still clock
registers in more than one slice: the lanes, whose registers the placer
spreads over the neighbouring slices, the register file's write gate of
2.1.1, which clocks the configuration registers beside their readers, and
gates of the limiter and the east region whose registers spill into slice
3.

Power figures
~~~~~~~~~~~~~

On the workload at TT (run 31, against run 30's split of 2.1.1):

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 2.2
     - Release 2.1.1
   * - flip-flops
     - 4.00
     - 8.86
   * - clock tree (772 cells in 2.2, 537 in 2.1.1)
     - 2.90
     - 4.04
   * - clock gates (309 and 17)
     - 0.14
     - 0.01
   * - other cells
     - 0.49
     - 0.46
   * - standard cells, ``logic_power_mw`` (goal at most 8.0)
     - 7.53
     - 13.36
   * - macros, Liberty
     - 6.83
     - 50.77
   * - macros, the requirements' estimate
     - 25.25
     - 25.25
   * - all, ``power_mw``
     - 39.61
     - 89.38

What is left in the flip-flops is mostly the 2,613 that 2.1.1 loads in
every cycle and that stay on ``clk``: the limiter's averages, the telemetry
write words, the thermal filter, the event buses' input registers and the
collars' observation registers.

Release 2.2.1: verification completed
-------------------------------------

Release 2.2.1 is the 2.2 layout with its verification completed. Its RTL
differs from 2.2 only in assertion lines: every assertion that a random
start could reach before the reset has acted is judged only at edges at
which the synchronized reset was high at the two samples before, so that
a start that holds the synchronizer's two flops at 1 is not judged. The
synthesized netlist and the layout are those of 2.2, and the gating and
clock tree plans of Release 2.2 stand unchanged.

The testbench passes every run at ``clk`` periods from 0.8 to 2.0 ns,
judges the rise of all eight domains together, and holds every domain at
depth 3 with the ring quiet for the idle power. The arrays that several
gated blocks write element by element (the counters, the estimates, the
weight addresses, and the limiter's and V-F command's per-domain
registers) stay as they are. Splitting them into one variable per gate
renames their flip-flops, so it waits for a layout change that is made for
it; release 2.3 rebuilds the layout for its design changes alone.

Release 2.3: design faults of 2.2.1 mended
------------------------------------------

Release 2.3 is laid out anew from its RTL, with the floorplan, pins, M7
bands, clock tree plan, spare stage and flow of 2.2. It changes three rules
of 2.2.1:

* A cap steps up only once its domain has sent its target (interface,
  Limiter, step 6). The equality of the sent and target indices is one more
  term of the compare register, so the latencies are unchanged.
* ``bist_mode`` passes a synchronizer, the memories pass to BIST only at an
  edge with no functional access in flight, and ``bist_start`` leads by 64
  cycles (section Memories and BIST; interface, Memory BIST).
* The main logic enters reset from ``rst_n`` only once the bridge's ring
  half is in reset or ``ring_rst_n`` is seen, and ``rst_n`` lasts at least
  6 ``ring_clk`` cycles (section Resets).

Run 34 records the faults of 2.2.1 and the runs that show them mended.
