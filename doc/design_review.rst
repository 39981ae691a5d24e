Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second reading of the plan added the
cases R-1 to R-6. Each finding below shows a failing case of the plan as
first written, and the plan or the specification was changed. The last
column names the testbench run (``+test=NAME``), assertion or flow check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A completed ring request (toggles at 1) followed by ``rst_n`` alone
       replays the held write in the main domain; ``ring_rst_n`` alone makes
       the main side see a phantom write of 0 to address 0; a reset during
       a request reports as done a write that never ran.
     - high
     - The bridge is reset as one unit, each reset synchronized into the
       other clock; requests are answered BUSY until both halves are out of
       reset.
     - ``reset``: each reset alone and both together at every offset of a
       ring write, then an access at once
   * - DR-2
     - A power-gated domain has its requests reset low, so
       ``idle_pgate_req`` and ``idle_clkstop_req`` fall together and the
       clock restarts while the rail ramps; after reset the sequencer
       starts active with ``idle_pgate_ack`` still high.
     - high
     - Requests hold through ``rst_n`` and the sequencer takes its depth
       from the acknowledge levels after reset (see also R-2).
     - ``reset`` (one domain gated, one request unacknowledged); the
       four-state reset check on the final netlist, with domain 3 gated
       and domain 5 at clock stop through a power-on reset of the minimum
       length at the signed-off periods, every request equal to its
       acknowledge after release
   * - DR-3
     - Under a package limit of 0 the 5-bit cap wraps from 0 to 31; at cap
       31, ``cap + 1`` reads graphics point 0 for a core domain.
     - high
     - Caps saturate at 0 and 31 and every table address is clamped within
       the domain's half.
     - ``limits`` (a zero limit holding every cap at 0, headroom holding
       caps at 31), model comparison
   * - DR-4
     - After a swap a lower index can have a higher voltage code, so an
       order chosen by index direction raises the ratio before the
       voltage; after ``rst_n`` the PMC's point no longer matches the
       domain's.
     - high
     - The order follows the voltage code against the last accepted code;
       a swap re-sends every changed point; after ``rst_n`` a domain first
       sends point 0's ratio, then the regulator command.
     - ``swap`` (non-monotonic table, changed code at an unchanged index),
       ``reset``; bench check on every ratio command
   * - DR-5
     - After reset, during BIST and after it, the limiter acts on unloaded
       or March data and sends commands; ring reads of the BIST result wait
       for the end of BIST.
     - high
     - LIMIT_EN resets to 0 and is cleared while ``bist_mode`` is 1; memory
       accesses during BIST complete with ERROR at once.
     - ``mbist`` (no command during BIST, result read while running,
       memory access answered ERROR); the four-state reset check
   * - DR-6
     - ``avg += (sample >> k) - (avg >> k)`` adds 0 for any sample under
       ``2^k``, so a small average stays 0.
     - high
     - Averages keep ``k`` fraction bits and update as
       ``A += sample - (A >> k)``.
     - ``limits`` (``k`` of 15 with estimates under 2^15), model
       comparison
   * - DR-7
     - Overlapping transitions send a stale ratio on a lower voltage;
       under regulator backpressure a stale rise is still sent after the
       cap fell.
     - high
     - Each domain keeps a goal that always holds the latest target; a
       presented regulator command stays until accepted; ratio commands
       follow the safety rule.
     - ``backpressure`` under the ordering assertion
   * - DR-8
     - Weight data two stages after its address meets the counts of the
       next slot, so every estimate is wrong.
     - high
     - The slot sequencer issues the weight address ahead of the counter
       read, and both meet in the lane's input registers with a domain
       tag.
     - ``workload`` (every estimate against the model, single events in
       each cycle of an interval to find every pair's slot)
   * - DR-9
     - A 45-bit telemetry record does not fit a 32-bit word; a 12-bit
       ceiling compared with a 28-bit average sends every cap to 0.
     - medium
     - Telemetry holds estimate bits 27:13 saturated; the ceiling is in
       units of 2^16 estimate units.
     - ``workload`` (telemetry read back for every domain); a saturated
       estimate cannot occur, since every estimate is below 2^28
   * - DR-10
     - With a low requested index the cap climbs to 31, and a request of 31
       then jumps the domain 27 points at once.
     - medium
     - A cap rises only while it is at most the requested index, so it
       never stands more than one point above it.
     - ``limits`` (request held low, then raised)
   * - DR-11
     - 24 table reads from the boundary end after the cap step; a request
       outside ``cap - 1`` to ``cap + 1`` needs an entry never read.
     - high
     - After each cap update the swap, the request latch and four reads
       per domain (32 reads) run; ring reads of the active table wait.
     - ``ring`` (active table read during the prefetch), ``limits``
       (request far from the cap)
   * - DR-12
     - A lane clock gate open only for the slots cuts the pipeline drain.
     - medium
     - The gate opens while a slot is issued or any stage holds valid data.
     - ``workload`` estimate comparison on RTL and netlists
   * - DR-13
     - A latency figure of the first command only reads 28 while the
       eighth regulator command goes out at 34 or later.
     - medium
     - The figure is the largest over the changed domains; first commands
       go ahead of follow-up commands.
     - ``workload`` (all eight domains rising), FIGURE
       close_to_command_cycles
   * - DR-14
     - M6 and M8 both run east-west and M7 has no power; M8 on another
       pitch reaches nothing, and aligned straps put M7 via pads across the
       reserved tracks.
     - medium
     - M8 straps lie over M6 straps of the same net and join them only
       between the reserved M7 bands.
     - sign-off grid check; floorplan check (no M7 shape in a reserved
       band)
   * - R-1
     - A rise 10 to 20 is accepted with a settle count of 800; a cap step
       replaces the goal with 19, whose code is below the last accepted
       one, so the plan's rule sends ratio 19 after 64 cycles, at too low a
       voltage.
     - high
     - A ratio above the last one sent waits until the supply has settled,
       a full settle count after the latest accepted command.
     - ``backpressure`` (replaced rise), bench assertion
   * - R-2
     - A request raised and not yet acknowledged is withdrawn when
       ``rst_n`` makes it load its acknowledge; if the domain echoes the
       request, the pulse returns every four cycles for the whole reset.
     - high
     - Requests hold through ``rst_n`` alone; only a power-on reset (both
       resets asserted) loads them from the acknowledges; after reset the
       sequencer waits until every pair matches.
     - ``reset`` (rst_n alone with a request raised and not acknowledged)
   * - R-3
     - With only release synchronized, ``rst_n`` falling just before an
       edge reaches the D logic of some flops and not others; part of a
       voltage code takes its reset value while ``vreg_valid`` loads 1.
     - high
     - Both edges of each reset are synchronized by plain flops; the reset
       net is timed from the synchronizer like any data path; the minimum
       reset length covers the added cycles.
     - timing sign-off of the reset nets; ``reset`` (command buses take
       only table values or their reset value of 0)
   * - R-4
     - With ``vreg_ready`` low, a domain that fell to 19 keeps ratio 19
       while its cap falls to 7, because new targets only overwrite a
       pending slot.
     - high
     - A ratio no higher than the last one sent is always safe and goes
       out at once; a presented regulator command stays stable and only
       the latest voltage follows it.
     - ``backpressure`` (falls within 40 cycles with ``vreg_ready`` low)
   * - R-5
     - Changing ``k`` from 4 to 8 at run time makes an average of 1,000
       read as 62, and the limiter raises every cap.
     - high
     - A new ``k`` is taken at the boundary and applied by shifting ``A``
       one bit per cycle before the update, so ``A >> k`` keeps its value.
     - ``limits`` (``k`` changed 0 to 4 to 8 under constant estimates,
       averages read before and after)
   * - R-6
     - A domain with cap 31 and request lowered to 10 runs at 10; under an
       excess the cap steps down one point per interval and the point
       first falls 21 intervals later.
     - medium
     - The cap steps down to ``min(cap, req) - 1`` (saturating at 0), and
       that entry is prefetched in place of ``cap - 1``.
     - ``limits`` (request lowered under a high cap, package over)

Release 1.1
-----------

The plan for the thermal throttle of release 1.1, built as an ECO on the
signed-off 1.0 database, was later reviewed in the same way. The fixes are
in the specification, sections Thermal throttle and Release 1.1 as an ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A hot flag placed beside the register file is hung on the nearest
       clock leaf, which lies under the register file's write gate and
       pulses only for a ring write. In an interval without a write the
       flag sees no edge at the update, so a domain above TRIP never turns
       hot and its cap never steps down. A THERM_LIMIT flop can land on an
       ungated leaf in the same way, and an equivalence check of register
       next states sees neither.
     - high
     - Each new flop is connected to the clock net that the patched
       netlist gives it, THERM_LIMIT on the register file's gated write
       clock and the hot flags on the free ``clk``. A new or changed
       clock-gate enable cone is copied like a register cone, and the
       frozen clock-tree exceptions name each new flop with its clock.
     - ``thermal`` on the ECO's final netlist (the gate-level simulation
       of the ``pmc-thermal`` sign-off), with a domain turning hot in an
       interval without a ring write. ``make eco-clock-check``
   * - DR-16
     - The twenty THERM_LIMIT flops all join the nearest leaf of the write
       clock, whose delay and slew then rise for every 1.0 sink it drives.
       A hold path into one of those sinks at FF, or a V-F table clocked
       from the same leaf, loses margin, and a repair of the touched nets
       alone never looks at it.
     - medium
     - An existing leaf buffer takes at most two added clock pins, and
       beyond that the new sinks get a new leaf buffer, the same cell as the
       nearest leaf's, driven from the
       leaf's input net. After the ECO the whole design is timed again in
       every mode and corner, clock-pin slew included, and any path that
       moved is repaired.
     - the ECO's sign-off run (slack, clocks and electrical rules in the
       four modes at SS, TT and FF) and the macro-path check on the ECO's
       database
   * - DR-17
     - The 1.0 final database is filled, and locking every 1.0 cell locks
       the fillers too, so the new cones find no legal site. Filling again
       after the ECO moves fillers, which the frozen placement comparison
       then reports.
     - medium
     - The fillers are removed before placement, every other 1.0 cell is
       locked, and the design is filled again after routing. The frozen
       table leaves fillers out of the placement comparison, with that
       reason.
     - the frozen check of ``pmc-thermal``, with cells_moved at 0 for
       every non-filler 1.0 cell
   * - DR-18
     - The ECO adds and removes nets and clock sinks, so a 1.0 SPEF or
       Liberty read with the 1.1 netlist leaves nets without parasitics
       and stale arrivals at the port registers.
     - low
     - make builds every hand-off view and both test descriptions of
       release 1.1 from the ECO's database.
     - ``make handoff`` with its pin check, and its parasitics check of
       release 1.1 (``handoff-spef-check`` in ``make thermal-handoff`` at eced38b: a
       timing session that reads the 1.1 netlist with the 1.1 SPEF reports
       no unannotated net; with the 1.0 SPEF it fails, run 19)
   * - DR-19
     - The abstract obstructs every layer up to M7 over the whole die, so
       the SoC's router finds M7 closed from edge to edge and cannot take
       a fabric bus across the block through the 21 bands that the
       integration notes offer. Its obstructions also reach 0.023 um past
       the north and south edges, over the way into the edge pins.
     - high
     - M1 to M6 are obstructed over exactly the die, and M7 everywhere but
       one opening per band over the full height, its edges 0.088 um
       beyond the band's outer track centres (half the wire width plus
       the wide-shape spacing). The abstract's script stops if any M7
       shape of the block lies in an opening. The same script writes the
       views of every release.
     - ``abstract-check`` (obstruction against the bands, fails on the
       1.1 abstract and on ``abstract-check-fault``) and ``chip-trial``
       (128-net bus across the block from the abstract alone, fails with
       M7 closed in ``chip-trial-fault``), both in ``make handoff``
   * - DR-20
     - The timing views are checked only for their pins. A view written
       under a wrong condition (clock driving cell, missing SPEF, wrong
       corner or mode) shifts every arc, and the chip then closes against
       a block that does not exist.
     - medium
     - Each port is timed flat from the final netlist and SPEF and through
       the view, one corner a session, under the same clocks, driving
       cells, loads, derates and port delays. The specification sets a
       tolerance of 5 ps. Ports the views cannot carry are listed with
       their cause.
     - ``view-compare`` in ``make handoff`` for both releases and all three
       corners (worst 4.2 ps), failing in ``view-compare-fault`` with the
       fast view against the slow layout
   * - DR-21
     - The 1.1 bench leaves five interactions of the throttle untested: a
       CONTROL write on the update edge, a THERM_LIMIT write cut by
       ``rst_n``, both resets together with a flag set, the flags during
       and after BIST, and a hot domain at a table swap. Whether a hot
       domain at a swap steps with the old table's entry or the new one,
       and whether a flag can move while BIST holds the memories, is
       stated nowhere.
     - medium
     - The interface document states the outcome of each case (section
       Thermal throttle). All five hold for the 1.1 RTL, so the RTL and
       the layouts are unchanged; the model gets the one rule it lacked,
       a LIMIT_EN that falls on the update edge.
     - sections ``therm_control_on_update``, ``therm_write_cut`` and
       ``therm_power_on_reset`` of ``+test=thermal_reset``, and
       ``therm_bist_hold`` and ``therm_swap_hot`` of ``+test=thermal``,
       each seen to fail on a hand-made mutant (bench notes of the ECO)

Release 2.0
-----------

The plan for the 1.0 GHz speed grade, the function of release 1.1.1 cycle
for cycle in the same outline and pins, was reviewed in the same way, with
one bench run at 1.0 ns. Release 2.0 takes up each fix. The two steps that
come before the speed work, a bench that holds at any clock period and a
first placement at 1.0 ns, are done on the 1.1 source without an RTL
change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - North and east port budgets scaled with the period (north input
       544 ps, output 500 ps, east output 448 ps, ``vreg_ready`` 400 ps)
       give the block more room than the SoC's unchanged wires leave.
       ``idle_clkstop_ack`` to the idle request took about 265 to 305 ps
       at SS in 1.0 and ``vreg_ready`` to the command channel about 560 to
       600 ps, so the block would pass its own sign-off and the chip would
       miss.
     - high
     - The 2.0 limits keep the external delays of 1.x (680, 625, 560 and
       500 ps, ring 1.6 ns), so the block's share of each path shrinks by
       the 250 ps that the period loses. The late ports get a late-arrival
       structure where the trial shows the need.
     - Release 2.0. First figures from the trial at 1.0 ns (run 22): the
       north idle inputs are the worst class at global route (+8.8 ps)
       and ``vreg_ready`` into the command channel reads +48.4 ps, both on
       estimated wires. Runs 23 to 25 sign 2.0 off at these budgets with
       no late-arrival structure: the north idle inputs are the worst
       paths at SS (+17.9 ps) and ``vreg_ready`` reads +19.7 ps on the
       extracted layout
   * - DR-23
     - At 1.0 ns the 1.1.1 bench fails three of twelve runs on unchanged
       RTL (``reset``, ``thermal``, ``limits``), because it places ring
       writes by times that hold only at 1.25 ns. With ``ring_clk`` at
       exactly four ``clk`` periods every crossing sees one alignment, and
       the reset sweep of 36 ``clk`` offsets covers 36 ns of a 48 ns
       transfer.
     - high
     - The bench places writes by cycle against the model's work, walks
       the ring clock through the ``clk`` period in every run, prints the
       phases each crossing saw, and sizes the reset sweep from the
       period. No check is removed or loosened.
     - Run 21: every run at 1.25, 1.0 and 0.9 ns on the 1.0 source and
       the 1.1 copy, in the sign-off bench and the four-state simulator,
       with the check ``clock_phases`` (fails with ``+ring_step_ps=0``);
       no check's pass count lower; mutants 29 of 30 and 18 of 20 and
       100 % of lines in both configurations. CI runs both benches at
       1.0 ns too
   * - DR-24
     - Cycle for cycle, every count of cycles is 20 % shorter in time: an
       interval is 64 ns, SETTLE's reset value 256 ns, and an unchanged
       LIMIT lets the package draw 1.25 times the power.
     - medium
     - The integration notes list every time-based register with its
       meaning at 1.0 GHz and the value firmware must write; reset values
       stay.
     - Release 2.0 (integration notes); the bench checks the reset values
   * - DR-25
     - Once the 2.0 limits and the bench are locked, the release commits
       of 1.0 and 1.1.1 fail the sign-off command's lock check, so their
       passing runs cannot be repeated from the commit alone.
     - medium
     - The README names each release by its commit and says how to sign
       an old release off again against the lock of its own time, which
       holds ``signoff/pmc.limits.toml`` alone.
     - Release 2.0 (README)
   * - DR-26
     - The 1.0 placement gave 52.0 to 52.3 % of the outline, and the
       floorplan check holds 52 plus or minus 1 %. The 1.1.1 logic,
       synthesis at 1.0 ns, duplicated registers and hold buffers all add
       cells, so a drop-in that routes cleanly would fail the check.
     - medium
     - For 2.0 the floorplan check holds the outline and pins equal to
       1.1.1 and reports the utilization, with a ceiling set from the
       trial at 1.0 ns and judged by global-route overflow.
     - Release 2.0. First figures from the trial at 1.0 ns (run 22):
       52.7 % at the first placement and 54.1 % at global route with no
       overflow, which stays clean up to 62 % in a buffer sweep, so a
       ceiling of 58 % is proposed. The floorplan check holds the die,
       every pin and the M7 bands to the 1.1.1 reference and the
       utilization to 58 % (runs 23 and 25: 562 of 562 pins, 52.7 % at the
       first placement, 54.2 % at global route, no overflow);
       ``check-floorplan-pin-fault`` and ``utilization-fault`` fail on a
       moved pin and at 67.3 %
   * - DR-27
     - The sign-off size check allows 1.5 times the limits' cell count,
       so 96,000 admits 144,000 synthesized cells.
     - low
     - ``size_ratio = 1.0`` in the 2.0 limits.
     - Release 2.0; the size check of ``pmc_1g`` on the trial's netlist
       holds 43,837 cells to 96,000 (run 22), and on the 2.0 netlist in
       runs 23 and 25
   * - DR-28
     - One ``make signoff`` rebuilds 2.0, adds the spares and then makes
       the metal change, and 2.1.1's frozen check compares with the 2.1
       layout of that same run. If a tool or a 2.0 script changes after
       2.1 goes to silicon and the rebuilt 2.0 legalizes one buffer a site
       over, the spares land elsewhere, the change takes other spares, every
       check passes, and the 2.1.1 metal masks no longer fit the 2.1
       wafers.
     - high
     - The release of 2.1 commits its base record: every instance with
       master, origin and orientation, and a digest of each GDS layer
       below M1, written by its generator. ``make`` stops before the 2.1.1
       change when the rebuilt 2.1 differs from it.
     - Release 2.1: ``base-check`` against the committed record,
       ``base-check-fault`` (fails on ``clkbuf_0_clk`` moved one site alone);
       ``make signoff`` of 2.1.1 runs it before the change (runs 27 to 29)
   * - DR-29
     - Compared with the filled 2.0 layout, every site that a spare takes
       held a filler, so each counts as a removed cell, and the new fill
       changes the fillers beside each spare: ``pmc_1g-spares`` fails
       across the core on cells that carry no function.
     - medium
     - 2.1 starts from the routed 2.0 database after its ECO and before
       fill, and its frozen start is that same database (``unfilled.def``).
       The frozen check does not count the fill, so only the spare cells
       are excepted.
     - Release 2.1: the frozen check of ``pmc_1g-spares`` (run 27: 1,568
       cells added, 0 removed, moved or resized, 271 nets rerouted)
   * - DR-30
     - A read-only REVISION register, as first planned for 2.1.1, does not
       tell the grade on the parts that go to silicon: its address reads
       ERROR on every 1.x, 2.0 and 2.1 part, so firmware that takes ERROR
       as 800 MHz sets the limits for an 80 ns interval on a 2.1 part,
       whose interval is 64 ns.
     - medium
     - 2.1.1 needs no identification: SETTLE and the six idle waits reset to
       0x0140 and 20, the 1.1.1 times at 1.0 GHz, so the regulator and the
       idle handshakes are safe from reset before firmware writes them.
       Firmware still takes the grade from the SoC (integration notes,
       Release 2.1.1).
     - Release 2.1.1: the bench run ``reset_values`` and the end of run
       ``reset`` read SETTLE and the six wait registers after each reset and time
       the first settle wait (321 edges) and an idle wait (22 edges) from
       reset (runs 28 and 29)
   * - DR-31
     - Equivalence of the 2.1.1 netlist with the patched RTL passes for any
       patch, so a patch that also changed another reset value or a decode
       would pass every check.
     - medium
     - A paired proof holds the patch to the seven bits: the 2.0 and the
       patched RTL are each synthesized and proved equal to their netlist,
       and the patched netlist, with the seven bits held at their 2.0 value
       in reset, is proved equal to the 2.0 netlist register by register.
       The bench reads both registers after each reset alone and together.
     - Release 2.1.1: ``reset-values-proof`` in ``make signoff`` and in
       CI, and ``reset-values-proof-fault``, which fails on a patch that
       also changes ``settle[5]`` (runs 28 and 29)
   * - DR-32
     - A frozen table that keeps the base layers but not the placement
       counts no resized cell, so a repair that swaps a driver to SLVT in
       place would read 0 in every figure while a base mask changes.
     - low
     - ``pmc_1g-reset-values`` keeps placement as well as the base layers,
       its figures include cells resized, and the metal change runs no
       repair: its new wiring needs none, and sizing and threshold swaps
       are not called.
     - Release 2.1.1: the frozen check of ``pmc_1g-reset-values`` and its
       figures (runs 28 and 29: 0 cells added, removed, resized or moved,
       33 nets rerouted)

Release 2.2
-----------

The plan for release 2.2, the 2.1.1 function rebuilt from RTL with clock
gating for power in the same outline and pins, was reviewed against the
2.1.1 RTL and layout, with the measured power of 2.1.1 by unit and the
load shares of its register groups (run 30).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - In 2.0 each macro hangs on a copy of the leaf buffer of the
       register beside it. An ICGx1 put there drives the 25 fF macro clock
       pin with about 184 ps of delay and 357 ps of slew at SS: the worst
       path out of a macro (+172.1 ps, ``g_weight[6]``) falls to about
       +20 ps against the 60 ps required, the pin's slew exceeds the
       100 ps limit and the macro's own table, and the hold into the
       macros at FF (+17.6 ps) goes negative.
     - high
     - The clock gate wrapper takes a drive parameter, and each macro's
       gate is an ICGx4 in the SRAM wrapper. After the tree, the gate is
       driven from the net one level above the leaf buffer of a
       free-running register beside the macro, and a BUFx8 after it drives
       the pin (``flow/cts_finish.tcl``). The repair's hold margin of 10 ps
       covers the inputs of the macros at FF.
     - The macro path check (at least 60 ps), the clock slew check and
       hold at FF on the final layout (run 31)
   * - DR-34
     - Paired registers compare next states in every state. A register
       that 2.1.1 loads in every cycle (``domain_avg <= dom_accum >>
       k_dom``), gated to load after a change only, differs in the state
       enable 0, ``dom_accum`` 16, ``k_dom`` 4, ``domain_avg`` 0, and a
       look-ahead enable register has no partner. The proof fails on a
       correct design, and the locked bench is left as the only guard.
     - high
     - Every gate's enable is the group's 2.1.1 load condition, reset,
       read slots and returns to idle included, with the block's body
       unchanged. Registers that 2.1.1 loads in every cycle (the domain and
       package averages, the telemetry write words, the thermal filter)
       stay on ``clk``. No enable is registered ahead.
     - ``make gating-proof``: the netlist, each clock gate read as an
       enable, against the RTL with its clock gates made transparent,
       registers paired, in ``make signoff`` and CI (against the frozen
       2.1.1 RTL up to release 2.2.1); ``gating-proof-fault`` fails on a
       write gate without its reset term (run 31)
   * - DR-35
     - The collar's ``bist_ce_q`` loads in every cycle. Gated on the
       access alone, after a session's last read the select moves on, the
       gate closes and ``bist_ce_q`` stays 1, so the macros of session 1
       keep reading word 255 through sessions 2 and 3. ``a_six_at_most``
       counts selects and passes.
     - high
     - The collar's command gate opens in every cycle in which a command
       register can change: any broadcast bit or any command register at 1.
       The top asserts ``a_six_macros_at_most``: in MBIST at most six macros
       have their chip enable high, which is also their gate's enable.
     - ``collar-gate-fault`` stops the MBIST run on that assertion with a
       collar gate that closes with its access; the bench case
       ``sessions`` of ``tb/pmc_cases_tb.sv`` (run 31)
   * - DR-36
     - With the BIST controller gated outside MBIST, a tester that raises
       ``bist_start``, holds it and then raises ``bist_mode`` starts March
       C- at the first open edge, where 2.1.1 starts no run.
     - medium
     - The start detector, the sequencer and the results, which take their
       clears from ``bist_mode``, stay on ``clk``. Only the broadcast
       registers are gated.
     - The bench case ``held_start`` and its fault ``bench-cases-fault``
       (a level start), and the paired proof (run 31)
   * - DR-37
     - In its read slot a counter takes that cycle's count, 0 for a zero
       bus. Gated on a non-zero bus alone, a counter keeps its last value
       through the slot, and the domain's estimate never decays.
     - medium
     - Each counter's gate opens on reset, its read slot or a non-zero
       pair of its registered event bus.
     - The paired proof, and the workload's estimate checks on the RTL and
       on the final netlist (run 31)
