PMC interface
=============

This document gives everything that can be seen at the pins of ``pmc``: the
ports, the clocking of each, the register ring and its packets, the register
and memory map, the word layouts of the tables and the telemetry, and the
outcome of every case in which two requests meet on one resource. The
testbench and the reference model are written from it.

It describes release 2.3. Release 1.1 added the thermal throttle (section
Thermal throttle, registers THERM_LIMIT and THERM_HOT) to release 1.0, and
release 2.3 changes three rules of release 2.2.1: a cap steps up only once
its domain has sent its last target (section Limiter), ``bist_mode`` passes
a synchronizer and the memories pass to BIST only with no access in flight
(section Memory BIST), and the main logic enters reset only after the ring
bridge's ring half (section Clocks and resets).

Domain ``d`` occupies bits ``[W*d +: W]`` of every per-domain bus. Domains 0
to 5 are the core clusters, 6 is graphics and 7 is the uncore.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1000 MHz in release 2.0 and 800 MHz in releases 1.x (100 MHz in scan shift)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk`` (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``evt_count``
     - in
     - 256
     - clk
     - per domain sixteen 2-bit event counts per cycle; count ``j`` of domain
       ``d`` is ``evt_count[32*d + 2*j +: 2]``
   * - ``idle_clkstop_req``, ``idle_flush_req``, ``idle_pgate_req``
     - out
     - 8 each
     - clk
     - idle handshake requests, one bit per domain
   * - ``idle_clkstop_ack``, ``idle_flush_ack``, ``idle_pgate_ack``
     - in
     - 8 each
     - clk
     - idle handshake acknowledges
   * - ``vf_index``
     - out
     - 40
     - clk
     - per domain the V-F point of the last ratio command
   * - ``vf_ratio``
     - out
     - 64
     - clk
     - per domain the clock ratio of the last ratio command
   * - ``vf_valid``
     - out
     - 8
     - clk
     - one-cycle pulse per ratio command
   * - ``vreg_cmd``
     - out
     - 16
     - clk
     - regulator command ``{domain[2:0], index[4:0], voltage code[7:0]}``
   * - ``vreg_valid``
     - out
     - 1
     - clk
     - regulator command presented
   * - ``vreg_ready``
     - in
     - 1
     - clk
     - regulator accepts; a command is taken at an edge where both are 1
   * - ``therm_temp``
     - in
     - 80
     - none
     - per domain a 10-bit temperature reading, quasi-static
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_in_valid``
     - in
     - 8, 1, 1
     - ring_clk
     - ring input
   * - ``ring_out_data``, ``ring_out_frame``, ``ring_out_valid``
     - out
     - 8, 1, 1
     - ring_clk
     - ring output
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; bypasses the reset synchronizers and selects the
       memory collars' test path
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk
     - scan chains; ``scan_out`` is 0 until the chains are stitched in layout
   * - ``bist_mode``
     - in
     - 1
     - async
     - 1 hands every memory to the BIST controller, through a synchronizer
       in ``clk`` (see Memory BIST)
   * - ``bist_start``
     - in
     - 1
     - clk
     - a rising edge while the BIST controller holds the memories starts a
       BIST run
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - clk
     - BIST finished; any memory failed (valid while ``bist_done`` is 1)

Every output is driven from a flip-flop. ``scan_out`` is tied to 0 in the RTL
and driven by the last flop of each chain after scan insertion.

Clocks and resets
-----------------

Both resets are sampled by synchronizers of plain flip-flops in their own
clock, two stages deep, so that assertion and release both reach the logic as
synchronous events. The logic uses a synchronous reset. In ``test_mode`` the
synchronizers are bypassed and the reset pins act directly. ``bist_mode``
passes a two-flop synchronizer in ``clk`` as well (see Memory BIST).

Cycle numbering after a main reset
    Let ``R`` be the first rising edge of ``clk`` at which ``rst_n`` is sampled
    high after being low. The logic leaves reset at edge ``R+2``. Interval
    ``n`` (n = 0, 1, ...) starts at its boundary edge ``B(n) = R + 2 + 64n``,
    and cycle ``c`` of the interval ends with edge ``B(n) + c``.

Reset assertion
    ``ring_rst_n`` acts at the second edge after the first edge that
    samples it low, in each clock: it puts the ring node and the ring half
    of the bridge into reset in ``ring_clk``, and the main half of the
    bridge in ``clk``. ``rst_n`` acts in the same way on the ring half of
    the bridge. Let ``R3`` be the ``ring_clk`` edge at which the ring half
    enters reset. The main logic enters reset from ``rst_n`` at the later
    of two ``clk`` edges: the second edge after the first one that samples
    ``rst_n`` low, and the earlier of the third edge after ``R3`` and the
    second edge after the first one that samples ``ring_rst_n`` low. With
    ``rst_n`` alone the edge after ``R3`` is the later one, so the main
    logic enters reset at most 3 ``ring_clk`` cycles plus 3 ``clk`` cycles
    after the fall of ``rst_n``. With both resets low, as at power-on, it
    enters at the second edge after the first one that samples both low.
    Outputs can still change until then.

Minimum reset lengths
    ``rst_n`` must stay low for at least 16 ``clk`` cycles and at least 6
    ``ring_clk`` cycles, whichever is longer. ``ring_rst_n`` must stay low
    for at least 4 ``ring_clk`` cycles and at least 16 ``clk`` cycles. Both
    clocks must run during a reset. The derivation is in the specification,
    section Resets.

What a reset does
    While ``rst_n`` is asserted no ``vf_valid`` or ``vreg_valid`` is sent and
    the idle requests keep their values (see Idle handshakes). While
    ``ring_rst_n`` is asserted ``ring_out_valid`` is 0 and the main domain goes
    on working. The ring bridge is held in reset as one unit, its ring half
    from ``R3`` on, until both resets have been released and seen in the other
    clock. While ``rst_n`` alone holds it in reset, the ring node answers a
    READ or WRITE whose byte 6 is sampled at ``R3`` or later with BUSY, a
    RESULT with EMPTY and an unknown operation with BAD_OP. After the later
    release BUSY lasts at most 5 more ``ring_clk`` cycles: a READ or WRITE can
    be accepted once its byte 6 is sampled at the fourth ``ring_clk`` edge
    after the first one that samples that release, or later.

    No request is replayed or run without having been ACCEPTED, and none is
    reported DONE without having run. A request that is still outstanding
    at ``R3`` is dropped, and RESULT answers EMPTY after the reset. With
    ``clk`` at 1.0 GHz and ``ring_clk`` at 250 MHz this is every READ or
    WRITE answered ACCEPTED whose byte 6 is sampled at one of the six
    ``ring_clk`` edges from ``R3 - 6`` to ``R3 - 1``, the earliest of them
    3 to 4 ``ring_clk`` cycles before the fall, and any memory access that
    still waits for its memory at ``R3``. Whether a dropped request has run
    is not reported. With ``rst_n``, a dropped register access has run when
    its byte 6 was sampled at ``R3 - 3`` or earlier, and has not when it
    was sampled at ``R3 - 2`` or ``R3 - 1``.

Register ring
-------------

The ring is byte wide. ``valid`` marks a byte on the ring and ``frame`` marks
the first byte of a packet. Bytes of one packet may be separated by cycles
with ``valid`` low. The node forwards every byte, with its ``valid`` and
``frame``, exactly two ``ring_clk`` cycles after it arrives: a byte sampled
at edge ``t`` leaves the output flops at edge ``t+2``. Bytes of packets for
other nodes leave unchanged. Cycles without ``valid`` are forwarded as
cycles without ``valid``.

Packets are eight bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0 (``frame`` = 1)
     - header: node number in bits 7:4, operation in bits 3:0
   * - 1, 2
     - word address, high byte first
   * - 3 to 6
     - data, most significant byte first
   * - 7
     - status, sent as 0x00 and written by the addressed node

The node number of the PMC is 3. A frame that arrives before eight bytes of
the previous packet have passed starts a new packet, and the cut packet is
forwarded without a status byte. A READ or WRITE cut after byte 6 still
runs if the node accepted it, and the data bytes of a cut RESULT that
passed before the cut carry the returned data as usual.

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - What the node does
   * - 0x1
     - READ
     - starts a read of the address
   * - 0x2
     - WRITE
     - starts a write of the data to the address
   * - 0x3
     - RESULT
     - returns the outcome of the last request in the status byte and, for
       a read, its data in bytes 3 to 6
   * - other
     -
     - status BAD_OP, nothing started

For READ and WRITE the node decides when byte 6 arrives, and writes the
status into byte 7. Only one request is outstanding at a time. For RESULT
the node takes a snapshot of the last request when the header arrives, and
writes its data into bytes 3 to 6 and its status into byte 7. The data bytes
of READ and WRITE packets, and of a RESULT that does not return DONE for a
read, are forwarded unchanged.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - none
     - no node answered
   * - 0x01
     - ACCEPTED
     - the request was started
   * - 0x02
     - BUSY
     - refused: a request is outstanding, or the main domain or the bridge
       is in reset
   * - 0x03
     - DONE
     - RESULT: the last request completed; a read's data is in bytes 3 to 6
   * - 0x04
     - ERROR
     - RESULT: the last request completed with an error (unmapped address,
       write to a read-only address, memory access during BIST)
   * - 0x05
     - PENDING
     - RESULT: the last request is still outstanding
   * - 0x06
     - BAD_OP
     - unknown operation
   * - 0x07
     - EMPTY
     - RESULT: no request has been accepted since the bridge was reset

A request reaches the register file, which starts its access, at the fourth
``clk`` edge after the second ``ring_clk`` edge after the one that samples
its byte 6. The main half of the bridge sends the acknowledge back three
``clk`` edges after the start for a register access or an access refused
with ERROR, and for a memory access once its memory has answered. The
outcome is in place for a RESULT whose header is sampled at the third
``ring_clk`` edge after the acknowledge or later.
A RESULT packet sent one full packet time after the request's status byte
has passed therefore returns DONE or ERROR for a register, unless the main
domain holds the access back (see Shared resources).

Register and memory map
-----------------------

Addresses are word addresses. Every access moves one 32-bit word. Bits not
listed read as 0 and ignore writes. Reset values are those after ``rst_n``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x504D4331
     - block identifier
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - bit 0 LIMIT_EN: limiter runs; cleared while the synchronized
       ``bist_mode`` is 1 (see Memory BIST).
       bit 1 SWAP: writing 1 requests a table swap, writing 0 has no effect,
       and all requests before one step 8 make one swap; reads 1 while the
       swap is pending
   * - 0x0002
     - STATUS
     - RO
     - 0
     - bit 0 active table (0 = A, 1 = B), bit 1 swap pending, bit 2
       ``bist_mode`` as synchronized in ``clk`` (see Memory BIST), bit 3
       LIMIT_EN
   * - 0x0003
     - K_DOMAIN
     - RW
     - 4
     - bits 3:0 time constant ``k`` of the domain averages
   * - 0x0004 to 0x0006
     - K_PKG0 to K_PKG2
     - RW
     - 4
     - bits 3:0 time constant of package average 0, 1, 2
   * - 0x0008 to 0x000A
     - LIMIT0 to LIMIT2
     - RW
     - 0xFFFFFFFF
     - package power limits, estimate units per interval
   * - 0x000B
     - PKG_MARGIN
     - RW
     - 0
     - package hysteresis margin, estimate units
   * - 0x000C
     - DOM_MARGIN
     - RW
     - 0
     - bits 11:0 domain hysteresis margin, units of 2^16 estimate units
   * - 0x000D
     - SETTLE
     - RW
     - 0x0140
     - bits 15:0 regulator settle count, ``clk`` cycles. The reset value
       is 0x0140 from release 2.1.1 and 0x0100 in the releases before it.
       A cap steps up only once its last target's index has gone out in a
       ratio command (Limiter, step 6), so a rise that waits for the settle
       count also holds the cap
   * - 0x000E
     - THERM_LIMIT
     - RW
     - 0x03FF03FF
     - added in release 1.1. bits 9:0 TRIP, bits 25:16 RELEASE, both in
       the units of TEMP (see Thermal throttle)
   * - 0x0010 + d
     - REQ_INDEX
     - RW
     - 31
     - bits 4:0 requested V-F index of domain ``d``
   * - 0x0018 + d
     - IDLE_CTRL
     - RW
     - 0
     - bit 0 ENTER: each write is an idle command, 1 to enter idle, 0 to
       exit
   * - 0x0020 + d
     - IDLE_AUTO
     - RW
     - 0
     - bits 7:0 intervals without events before automatic entry; 0 disables
   * - 0x0028 to 0x002D
     - T_CLKSTOP_IN, T_FLUSH_IN, T_PGATE_IN, T_PGATE_OUT, T_FLUSH_OUT,
       T_CLKSTOP_OUT
     - RW
     - 20
     - bits 11:0 wait after each acknowledge, ``clk`` cycles, shared by all
       domains. The reset value is 20 from release 2.1.1 and 16 in the
       releases before it
   * - 0x0030 + d
     - IDLE_STATE
     - RO
     -
     - bits 1:0 depth (0 running, 1 clock stopped, 2 flushed, 3 power
       gated), bit 2 busy (a handshake or its wait is in progress), bit 3
       entered automatically: set by automatic entry, cleared by a written
       idle command
   * - 0x0038 + d
     - DOMAIN_AVG
     - RO
     - 0
     - running average of domain ``d``, ``A >> k``
   * - 0x0040 + d
     - ESTIMATE
     - RO
     - 0
     - last energy estimate of domain ``d``
   * - 0x0048 + d
     - POINT
     - RO
     - 0
     - bits 4:0 cap, bits 12:8 target, bits 20:16 sent index
   * - 0x0050 to 0x0052
     - PKG_AVG0 to PKG_AVG2
     - RO
     - 0
     - package running averages, ``A >> k``
   * - 0x0058 + d
     - TEMP
     - RO
     - 0
     - bits 9:0 filtered temperature of domain ``d``
   * - 0x0060
     - BIST_RESULT
     - RO
     - 0
     - bits 17:0 fail per memory (0 to 7 weights, 8 to 15 telemetry, 16
       table A, 17 table B), bit 30 done, bit 31 running
   * - 0x0061
     - TELEMETRY_PTR
     - RO
     - 0
     - bits 7:0 the telemetry address written next
   * - 0x0062
     - THERM_HOT
     - RO
     - 0
     - added in release 1.1. bit ``d`` (bits 7:0) hot flag of domain ``d``

THERM_LIMIT and THERM_HOT are mapped from release 1.1 on. In release 1.0
both addresses are unmapped, so every access to them completes with ERROR.

.. list-table:: Memories
   :header-rows: 1

   * - Address
     - Memory
     - Access
   * - 0x1000 + 0x100 d + a
     - weights of domain ``d``, word ``a`` (0 to 255)
     - RW
   * - 0x2000 + 0x100 d + a
     - telemetry of domain ``d``, word ``a`` (0 to 255)
     - RO
   * - 0x3000 + a
     - active V-F table, word ``a`` (0 to 63)
     - RO
   * - 0x3040 + a
     - shadow V-F table, word ``a`` (0 to 63)
     - RW

Every other address, and a write to a read-only address, completes with
ERROR. A memory access that the register file starts while the synchronized
``bist_mode`` is 1, or while BIST holds the memories, completes with ERROR at
once (see Memory BIST), and registers stay accessible.

Word layouts
------------

Weight word ``a = {index[4:0], pair[2:0]}`` of domain ``d`` holds the
weights of point ``index`` for event pair ``pair``: bits 15:0 multiply
counter ``2*pair`` and bits 31:16 counter ``2*pair + 1``. Weights are
unsigned.

V-F table word ``a = {half, point[4:0]}``, with half 0 for the core domains
(0 to 5 and 7) and 1 for graphics (6):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 27:20
     - voltage code
   * - 19:12
     - clock ratio
   * - 11:0
     - power ceiling, units of 2^16 estimate units

Telemetry word, one per domain per interval, written at the address that
TELEMETRY_PTR gives, which then advances by one and wraps at 256:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:17
     - estimate bits 27:13, 0x7FFF if the estimate is 2^28 or more
   * - 16:12
     - sent V-F index
   * - 11:10
     - idle depth
   * - 9:0
     - filtered temperature

Estimates
---------

Each event count is an unsigned 2-bit number. Counter ``j`` of domain ``d``
adds count ``j`` every cycle, and the estimator reads it once per interval
in slot ``s``. With ``L`` lanes (``L`` = LANES, 2, 4 or 8, and this release
has ``L`` = 8) the slot of pair ``p`` of domain ``d`` is
``s = (d mod (8/L)) * 8 + p``, and counters ``2p`` and ``2p+1`` are read
together.

The estimate of interval ``n`` for domain ``d`` is

    E(n, d) = sum over p of ( C(2p) * W0(p) + C(2p+1) * W1(p) )

where ``C(j)`` is the sum of count ``j`` over the samples taken at edges
``t`` with ``B(n-1) + s <= t < B(n) + s`` (for interval 0, from edge ``R+2``),
and ``W0``, ``W1`` are the two weights of word ``{I, p}`` of domain ``d``'s
weight memory. ``I`` is the sent index of the domain as it stands at edge
``B(n)``, that is the index of the last ratio command whose ``vf_valid``
was sampled high at an edge up to and including ``B(n)``, or 0 if none has
been sent since reset. An estimate is below 16 * 192 * 65535 < 2^28.

The estimate registers change at edge ``B(n) + 64/L + 6`` (edge 14 after
the boundary at eight lanes, 22 at four). ESTIMATE, the telemetry and the
limiter all use it from then on. An interval that reads no weights (see
Memory BIST) gives no estimate: the estimate registers keep their values,
and the interval has no limiter update and no step 8.

Limiter
-------

The limiter runs only while LIMIT_EN is 1. While it is 0 every average is
held at 0, the caps keep their values, no new target is issued, no ratio or
regulator command is sent and no telemetry is written. A regulator command
already presented stays until it is accepted. A transition left unfinished
(for example a rise whose ratio waits for the supply) goes on when LIMIT_EN
is set again; the ratio left in place meanwhile is never above what the
supply carries. Step 8 below (swap, request latch and table reads) runs in
every interval that gives an estimate, whatever LIMIT_EN holds, so both
tables can be loaded and swapped before the limiter is enabled. After
``rst_n`` every cap is 0, and the first update after reset never steps a cap
up, so each domain's first goal is point 0.

Once per interval, when the estimates are ready, the limiter works through
these steps in order. ``>>`` is a logical shift, sums are exact.

1. Each domain average is updated, ``A(d) += E(d) - (A(d) >> kd)``, and
   read as ``avg(d) = A(d) >> kd``.
2. The package sum ``S`` is the sum of the eight estimates.
3. Each package average is updated, ``P(i) += S - (P(i) >> kp(i))``, and read
   as ``pavg(i) = P(i) >> kp(i)``.
4. LIMIT0 to LIMIT2, PKG_MARGIN and DOM_MARGIN are read when the estimates
   are ready, and in release 1.1 the hot flags are updated at the same
   edge (see Thermal throttle). The package is *over* when some
   ``pavg(i) > LIMIT(i)``, and has *headroom* when every
   ``pavg(i) + PKG_MARGIN <= LIMIT(i)``.
5. For each domain, with ``m = min(cap, req)`` and the ceilings of the
   active table: the domain is over its ceiling when
   ``avg(d) > ceiling(m) * 2^16``, and has room when
   ``avg(d) + DOM_MARGIN * 2^16 <= ceiling(cap+1) * 2^16``.
6. The cap steps down to ``max(m - 1, 0)`` when the package or the domain
   is over, or the domain is hot (release 1.1). Otherwise it steps up by
   one when the package has headroom, the domain has room, ``cap < 31``,
   ``cap <= req``, and the domain's sent index equals its target index
   (POINT bits 20:16 and 12:8). Both are taken as they stand at edge
   ``U(n) + 3``, where ``U(n)`` is the update edge (see Thermal throttle).
   The sent index is that of the last ratio command whose ``vf_valid`` was
   sampled high at an edge up to and including ``U(n) + 3``, and the target
   index is that of the last step 7 (0 after ``rst_n``). Otherwise the cap
   holds. A rise that waits for the supply therefore keeps its cap from
   rising again until its ratio has gone out.
7. The target is ``min(cap, req)`` with the new cap. Its voltage code and
   ratio come from the active table and go to the command logic.
8. A pending swap takes effect (the shadow table becomes active), and each
   requested index is taken from REQ_INDEX. A write to REQ_INDEX or a swap
   request is therefore used at the first such step after it.

``req`` in steps 5 to 7 is the requested index taken at step 8 of the
previous interval (31 after reset). Table addresses never leave a domain's
half. The step down goes below the requested index at once when the request
was lowered under the cap, so a throttle is never delayed by a cap left
high.

A changed time constant (K_DOMAIN, K_PKG0 to K_PKG2) is taken at the next
interval boundary and applied before that interval's update by shifting the
average one bit per cycle, so that ``A >> k`` keeps its value (fraction bits
lost by a right shift aside). ``k`` is at most 15.

Commands
--------

``rst_n`` sets ``vf_index``, ``vf_ratio`` and ``vreg_cmd`` to 0 together
with ``vf_valid`` and ``vreg_valid``; the domains and the regulator take
these buses only with their valid.

Each domain keeps the index and ratio of its last ratio command, the
voltage code of its last accepted regulator command, a settle timer, and a
goal, which is the latest target. The timer is loaded with SETTLE when the
regulator accepts a command of the domain, and counts down once per cycle.
The supply is *settled* when it has reached 0.

Ratio commands
    A ratio command sends ``vf_valid`` with the goal's index and ratio on
    ``vf_index`` and ``vf_ratio``, which hold their values until the next
    one. It is sent when the goal's index or ratio differs from the last
    sent ones, and it is safe:

    - a ratio no higher than the last sent ratio is always safe;
    - a higher ratio is safe only when no regulator command of the domain is
      presented, the supply is settled, and the goal's voltage code is at
      most the last accepted code.

Regulator commands
    A domain wants a regulator command when the goal's voltage code differs
    from the last accepted one. A rise (higher code) is a *first* command
    and goes before the ratio. A fall is a *follow-up* command and is wanted
    only after the goal's ratio has been sent. The command carries the goal
    as it stands when the command is presented, and stays on ``vreg_cmd``
    unchanged until it is accepted. A domain that changes its goal meanwhile
    sends only its latest voltage afterwards.

Regulator channel
    In each cycle in which no command is presented, or the presented one is
    accepted, the next command is chosen: first commands before follow-up
    commands, and round-robin among the domains within each class, starting
    after the domain served last. The domain whose command is accepted at an
    edge takes no part in the choice at that edge. After ``rst_n`` the round
    robin starts at domain 0. A new command is presented in the cycle after
    the previous one was accepted, so the channel carries one command per
    cycle while ``vreg_ready`` is high.

After ``rst_n``
    The PMC does not know the domains' points. A domain's first goal (point
    0, since every cap resets to 0 and the first update holds it) sends its
    ratio at once, then a follow-up regulator command with point 0's code
    whatever the code is, and the domain's state is known once the regulator
    accepts it. Until then every regulator command of the domain is a
    follow-up with the latest goal's code, wanted once the goal's index and
    ratio have gone out or the goal's ratio is above the last one sent, and
    a higher ratio waits for that acceptance and a full settle count after
    it.

A new goal is taken one cycle after the limiter's step 7. A falling domain
sends its ratio on the following cycle. With ``vreg_ready`` high and four
lanes every domain whose point changes sends its first command within 40
cycles of the interval boundary.

Idle handshakes
---------------

Each domain has three request and acknowledge pairs, used as four-phase
handshakes: a request changes only when its acknowledge equals it. Entry
raises ``idle_clkstop_req``, waits for its acknowledge and then for
T_CLKSTOP_IN cycles, then does the same with the flush pair
(T_FLUSH_IN) and the power-gate pair (T_PGATE_IN). Exit lowers the
power-gate, flush and clock-stop requests in that order, each followed by
its acknowledge and wait (T_PGATE_OUT, T_FLUSH_OUT, T_CLKSTOP_OUT). Each
wait takes the value that its wait register holds in the cycle in which the
registered acknowledge first equals the request, the cycle after the edge
that first samples the acknowledge. The depth is the number of pairs
completed, 0 to 3.

Idle commands
    A write of IDLE_CTRL sets the domain's goal, enter or exit. Automatic
    entry sets the goal to enter after IDLE_AUTO quiet intervals in a row.
    Interval ``n`` is quiet when the domain's ``evt_count`` samples of
    edges ``B(n)`` to ``B(n+1) - 1`` are all 0, and in the states that the
    sequencer takes at edges ``B(n) + 1`` to ``B(n+1)`` the domain has no
    goal to enter and is at depth 0 with no handshake or wait in progress
    (or settles after a reset with every request and registered acknowledge
    at 0). Interval 0 after ``rst_n`` counts. The count of quiet intervals
    in a row runs whatever IDLE_AUTO holds, stops at 255, and restarts at 0
    after an interval that is not quiet and after each automatic entry,
    also one that a written command beats at the same edge. When the count
    with interval ``n`` is at least IDLE_AUTO as it stands at edge
    ``B(n+1)``, and IDLE_AUTO is not 0, the goal becomes enter at edge
    ``B(n+1) + 1``. The goal is compared with the depth only between
    steps: a handshake that has started always completes, with its wait,
    before the sequencer turns. So an exit command during entry takes
    effect after the pair in progress, and the exit then starts from the
    depth reached. After ``rst_n`` the goal is to stay where the domain is,
    until the first command.

Reset
    While ``rst_n`` alone is asserted, each request holds its value, so a
    handshake in progress is never withdrawn. When ``rst_n`` and
    ``ring_rst_n`` are both asserted (a power-on reset), each request
    follows its acknowledge pin, one ``clk`` cycle later, from the edge at
    which both resets act. After reset the sequencer waits until each
    acknowledge equals its request, and then takes its depth from the
    levels. Until the acknowledges match their requests, IDLE_STATE reads
    depth 0 with busy set. A step whose handshake or wait was cut short by
    ``rst_n`` alone gets its full wait after reset, with busy set, so no
    request follows an acknowledge without its wait. Otherwise no wait
    follows a reset.

Timing
    Acknowledges are registered before use, so a request changes at the
    second edge after the edge that first samples its acknowledge (plus the
    wait). The depth rises at the end of an entry step's wait and falls at
    the end of an exit step's wait.

Telemetry
---------

Each limiter update, that is each interval whose estimate meets LIMIT_EN at
1 in the cycle that the update edge ``U(n)`` ends (see Thermal throttle),
writes one word per domain into the domain's telemetry memory, all eight at
the same address. TELEMETRY_PTR advances at ``U(n)`` and the words are
written at ``U(n) + 1``. The estimate, sent index, idle depth and
temperature are those of the cycle that ``U(n)`` ends. The pointer and the
record always agree: an update that is carried out as ``bist_mode`` rises
writes its whole record before the memories go to BIST.

Temperatures
------------

Each ``therm_temp`` bit passes a two-flop synchronizer. A domain's filtered
temperature takes the synchronized 10-bit value when two consecutive samples
agree, and holds otherwise.

Thermal throttle
----------------

Release 1.1 gives each domain a hot flag, which THERM_HOT reads. A hot
domain's cap steps down at step 6 of the limiter as if the domain were over
its ceiling, so while the flag is set the cap falls in every interval until
it reaches 0, and it never rises.

The flags are updated only at the update edge ``U(n) = B(n) + 64/L + 7``,
the first edge after the estimate registers change (edge 15 after the
boundary at eight lanes, 23 at four). This is the edge at which LIMIT0 to
LIMIT2 are taken for step 4. A flag is updated only when LIMIT_EN is 1 in
the cycle that ``U(n)`` ends. Let ``T`` be the filtered temperature that
TEMP ``d`` holds in that cycle, and TRIP and RELEASE the fields of the value
that THERM_LIMIT holds in that cycle. At ``U(n)`` the flag of domain ``d``
becomes

- 1 when ``T > TRIP``,
- 0 when ``T <= RELEASE`` and ``T <= TRIP``,
- and otherwise keeps its value.

A RELEASE at or above TRIP therefore gives no hysteresis. A TRIP of 1023
never sets a flag, and a TRIP of 0 sets it for every ``T`` above 0. The flag
written at ``U(n)`` is the one that step 6 of the same interval uses. A
THERM_LIMIT write that the register takes at ``U(n)`` itself is not seen by
that update, which uses the old value, and is used from the next interval
on.

``rst_n`` clears every flag and sets THERM_LIMIT to 0x03FF03FF. While LIMIT_EN
is 0, as it is while the synchronized ``bist_mode`` is 1, the flags hold. With
the reset value no 10-bit reading exceeds TRIP, so no flag is set and the PMC
behaves exactly as release 1.0 until a lower TRIP is written. The flags move no
step of the limiter to another cycle, so the timing of estimates and commands
given above holds in both releases.

The flags meet the rest of the PMC in five cases that need a word of their
own. These outcomes are stated from release 1.1.1 on and hold for the 1.1
RTL unchanged.

LIMIT_EN written on the update edge
    The value that CONTROL holds in the cycle that ``U(n)`` ends decides, and
    a write that the register takes at ``U(n)`` counts from the next cycle.
    When LIMIT_EN goes from 0 to 1 at ``U(n)``, no flag changes at ``U(n)``
    and interval ``n`` makes no step, so the caps hold and no target or
    command is issued. Flags and caps are updated from ``U(n+1)`` on. When
    LIMIT_EN goes from 1 to 0 at ``U(n)``, the flags are still updated at
    ``U(n)`` and THERM_HOT shows the new values, but the limiter stops at
    once: no cap steps, no target or command is issued and the averages go
    to 0. The flags then hold until LIMIT_EN is set again.

THERM_LIMIT write cut by ``rst_n``
    Whether the write had already run or not, THERM_LIMIT reads 0x03FF03FF
    and every flag is 0 after the reset, and a write that the reset cut off
    is never run later. No flag can then be set, whatever the temperatures,
    until a lower TRIP is written. The ring answers as for any request that
    a reset meets (section Clocks and resets).

Both resets together with a flag set
    The outcome is that of ``rst_n``: every flag is 0, THERM_HOT reads 0,
    THERM_LIMIT reads 0x03FF03FF and every cap is 0. A domain that is still
    above the old TRIP is not flagged until THERM_LIMIT is written again,
    and is then flagged at the first update with LIMIT_EN set.

During and after memory BIST
    LIMIT_EN is cleared at the second ``clk`` edge after the first edge that
    samples ``bist_mode`` at 1 (edge ``e1 + 2`` of Memory BIST), and stays
    0 after ``bist_mode`` falls until it is written again. An update whose
    update edge ``U(n)`` is at or before ``e1 + 2`` still sees LIMIT_EN at 1
    in the cycle that ``U(n)`` ends, so it updates the flags. The flags
    then keep their values through a BIST run and after it, whatever the
    temperatures and THERM_LIMIT do, and BIST traffic on the weight and
    table memories cannot change them. THERM_HOT stays readable over the
    ring during BIST and shows the held flags. Since a BIST run destroys
    the tables, software reloads them before it sets LIMIT_EN again, and
    the first update after that sets every flag from the temperatures of
    its cycle. After a pulse of ``bist_mode`` without a run the tables are
    kept and LIMIT_EN can be set again at once; the intervals that read no
    weights make no update, so the flags are next updated by the first
    interval that reads its weights again.

Hot domain at a table swap
    A swap takes effect at step 8, after the cap step and the target of the
    same interval. In the interval whose step 8 makes the shadow table
    active, a hot domain steps down to ``max(min(cap, req) - 1, 0)`` with
    the entry of the old table, and that interval's voltage code and ratio
    come from the old table. From the next interval on the cap keeps falling
    by one index per interval and its entries come from the new table. The
    cap is an index, so the swap itself does not change it.

Memory BIST
-----------

``bist_mode`` passes a two-flop synchronizer in ``clk``. Let ``e1`` be the
first ``clk`` edge that samples it at 1 and ``f1`` the first that samples it
at 0 again. The synchronized copy, which STATUS bit 2 reads, changes to 1 at
edge ``e1 + 1`` and back to 0 at edge ``f1 + 1``. While it is 1, LIMIT_EN is
held at 0. The BIST controller takes the memories over from their
functional ports once no functional access is in flight, and holds them
until shortly after the copy falls. While it holds them, a rising edge of
``bist_start`` starts a run of March C- (``w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; r0``), one operation per cycle, in three sessions of at most
six memories: weights 0 to 5; weights 6 and 7 with telemetry 0 to 3;
telemetry 4 to 7 with both tables. The 64-word tables take part only at
addresses below 64 of each sweep. When the run ends, ``bist_done`` goes to 1
and ``bist_fail`` shows whether any memory failed; both hold until the next
start or a reset. BIST_RESULT is readable over the ring at all times. A run
destroys the memory contents, and without a run they are kept.

.. list-table:: Edges of a change of ``bist_mode``
   :header-rows: 1

   * - Edge
     - What happens
   * - ``e1 + 1``
     - the synchronized copy and STATUS bit 2 change to 1
   * - ``e1 + 2``
     - LIMIT_EN is cleared. A ring memory access that the register file
       starts at this edge or later completes with ERROR at once and changes
       nothing; one started before runs to completion with its effect (the
       word written, or the read's own word). An interval whose boundary
       edge is at this edge or later reads no weights (see below)
   * - handover ``H``
     - the first edge from ``e1 + 2`` on at which no functional access is in
       flight: no ring memory access at the register file, no interval
       between its first weight read and its estimate, no limiter step or
       table read-ahead, no telemetry write. The memories then pass to the
       BIST controller, which switches each macro's inputs right after a
       ``clk`` edge. ``H`` is at most ``e1 + 56``, the longest wait coming
       when ``bist_mode`` rises just as an interval's weight reads start.
       With ``bist_mode`` at 1 through a main reset, ``H`` is ``R + 10``:
       the only access then in flight is the table read-ahead that the
       reset starts (six reads of the active table from edge ``R + 2``)
   * - ``H`` or later
     - a rising edge of ``bist_start`` whose first sample at 1 is at ``H``
       or later starts a run. One sampled at 1 earlier, or a level held
       through the handover, starts none, so ``bist_start`` rises at least
       64 ``clk`` cycles after ``bist_mode``, and after ``rst_n`` when
       ``bist_mode`` stays 1 through a reset
   * - ``f1 + 1``
     - the synchronized copy and STATUS bit 2 change to 0
   * - ``f1 + 2``
     - the sequencer stops, and the operation that it issues at this edge
       is its last. BIST_RESULT bit 31 (running) clears. Operations already
       issued complete, and their compares count. A CONTROL write that the
       register file takes at this edge or later can set LIMIT_EN again
   * - ``f1 + 5``
     - the memories go back to their functional ports
   * - ``f1 + 6``
     - ring memory accesses that start at this edge or later run, and an
       interval whose boundary edge is at this edge or later reads its
       weights again

If ``bist_mode`` falls before the handover, the memories never leave their
ports, and ring memory accesses and weight reads run again from edge
``f1 + 2``. A stop by ``bist_mode`` sets no ``bist_done``, and BIST_RESULT
keeps the fail bits of the compares that ran. Only BIST reads are compared.

An update whose update edge ``U(n)`` is at or before ``e1 + 2`` sees LIMIT_EN
at 1 in the cycle that ``U(n)`` ends. It updates the hot flags, writes its
whole telemetry record and advances TELEMETRY_PTR, and its step 8 and table
read-ahead complete, all before the handover. Its cap step and target are
made only when ``U(n) + 4``, the edge at which targets load, is at or before
``e1 + 2``.

Interval ``n`` reads no weights when the synchronized copy is 1, or the
controller holds the memories, in the cycle that ends at its boundary edge
``B(n)``, that is for ``B(n)`` from ``e1 + 2`` to ``f1 + 5``. Its estimate is
not taken: ESTIMATE keeps its value and no update follows, so the interval
has no average, compare, cap step, target, hot flag update or telemetry
record, and no step 8 (no swap, request latch or table read-ahead). Its
event counts are still read and cleared. When LIMIT_EN is set again at once
after a pulse of ``bist_mode`` without a run, the limiter therefore makes no
step on these intervals. Its first update is that of the first interval
whose boundary edge is at ``f1 + 6`` or later, and it uses the table entries
read ahead before the handover, which come from the functional memories.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - ring access to a weight memory against the estimator
     - the ring access waits for a cycle in which the estimator does not
       read that memory
   * - ring read of telemetry against a telemetry write
     - the telemetry write goes first, the read waits a cycle
   * - ring read of the active table against the limiter's reads
     - the ring read waits until the limiter's table reads are over
   * - ring write of the shadow table against a swap
     - a write that completes before the swap step lands in the table that
       is then made active; the order of a write and a swap request sent
       one after the other is kept
   * - ring access to a memory around a rise of ``bist_mode``
     - ERROR at once, with nothing changed, if the register file starts it
       while the synchronized ``bist_mode`` is 1 or BIST holds the memories.
       One started earlier completes with its effect, and the handover of
       the memories waits for it (section Memory BIST)
   * - ring request while one is outstanding
     - BUSY, nothing started
   * - ring request during a reset of either side
     - BUSY for READ and WRITE and EMPTY for RESULT while ``rst_n`` holds
       the bridge in reset and shortly after; no answer while ``ring_rst_n``
       is asserted. A request still outstanding when the bridge's ring half
       enters reset is dropped (section Clocks and resets)
   * - regulator command presented while ``vreg_ready`` is low
     - held unchanged; ratio commands that are safe still go out
   * - several domains wanting the regulator channel
     - first commands before follow-up commands, round-robin in each class
   * - idle exit command during entry, or entry during exit
     - the handshake in progress and its wait complete first
   * - idle command for a domain and automatic entry in the same cycle
     - the written command wins
   * - REQ_INDEX or K register written during an interval
     - used from the next interval's step that reads it
   * - THERM_LIMIT written during an interval (release 1.1)
     - used from the next update edge ``U(n)``. A write that the register
       takes at ``U(n)`` itself is used from ``U(n+1)`` on
   * - hot domain whose package or ceiling compare is also over
     - one step down, to ``max(min(cap, req) - 1, 0)``
   * - hot domain with package headroom and room under its ceiling
     - the cap steps down, never up
   * - ring write of THERM_HOT
     - ERROR, the flags are unchanged
   * - CONTROL write taken at the update edge ``U(n)`` (release 1.1)
     - the flags follow the LIMIT_EN value before the write, and the caps
       step in that interval only if LIMIT_EN is 1 before and after it
       (section Thermal throttle)
   * - hot domain when a table swap takes effect (release 1.1)
     - that interval's step and target use the old table, later ones the
       new table
   * - two writes to one register
     - in ring order, the later wins
