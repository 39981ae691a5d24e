Run 33: release 2.2.1, the 2.2 layout with its verification completed
=====================================================================

Release 2.2.1 is the layout of release 2.2 (runs 31 and 32) with the
faults of its verification mended. The testbench's known faults at 0.8
and 2.0 ns are fixed, the workload's all-domain rise section judges what
it runs, a new run holds every domain in idle with the ring quiet and
gives the idle power, every wait of the bench is bounded, and the RTL
assertions no longer judge the edges that a random start runs before the
reset has acted. Only testbench files, assertion lines, scripts and
documents changed: the netlist, the layout and the hand-off views are
those of 2.2.

The testbench is no longer part of the sign-off command's lock, which
now holds only the limits, so these changes land in ``tb/`` itself.

Bench changes
-------------

.. list-table::
   :header-rows: 1

   * - Run and period
     - Failure before
     - Cause
     - Change
     - After
   * - ``thermal_reset`` at 0.8 ns
     - 304 command errors, the first ``edge 37647: domain 3 ratio
       command 30/162, goal 31/167``
     - The bench held the model's limiter step until the RESULT of each
       placed THERM_LIMIT write was back over the ring. That wait is in
       ring time and the replay's deadline in clk cycles, so at 0.8 ns the
       RESULT came two cycles after the next interval's replay had opened.
     - A write placed for a known step reaches the model once its ACCEPTED
       status is back and that step is the next one due (in
       ``request_accepted``, and in ``schedule_event`` for the other
       order). Its landing window ends ten ring edges after byte 7, and
       its RESULT is still judged.
     - ``therm_write_landing passed 12``, BENCH PASS
   * - ``backpressure`` at 2.0 ns
     - ``check limiter_on_resumes_commands: 6 regulator commands after
       LIMIT_EN was set again, with seven domains waiting``
     - The REQ_INDEX writes take one interval at 2.0 ns, not two, and
       domain 7 still had its old goal when LIMIT_EN was cleared.
     - LIMIT_EN is cleared only once ``vreg_valid`` is high and every
       domain's goal, as the command replay took it, is at 31
       (``goals_at(31)``), within the same six intervals, and the run
       fails by name when they run out.
     - ``limiter_on_resumes_commands passed 2``, BENCH PASS
   * - ``workload``, every domain rises together, every period
     - nothing judged and nothing said: every cap sat at 0
     - Every domain average lay above the table's ceiling at point 0
       (2,621,440), so every domain stepped down in every interval.
     - The events stop and LIMIT1 = 0 holds every cap until each model
       average is under the ceiling of point 0; LIMIT1 = all ones then lets
       the eight caps climb together to 31. The section prints how many
       all-domain rises the replay judged and fails the check
       ``all_domains_rise_together`` when there is none.
     - 31 all-domain rises judged at every period in both simulators; the
       figures stay at 8 and 28 cycles
   * - no run with every domain idle
     - the integration notes gave the idle power from ``+test=idle``
     - 
     - New run ``+test=all_idle`` (below). The bench keeps twelve runs,
       the most that sign-off allows: ``+test=thermal`` goes on with the
       thermal reset sections, which ``+test=thermal_reset`` still runs
       alone.
     - BENCH PASS at every period; every check of the thermal reset
       sections runs in the merged run with the counts it had alone

The fault case ``tests/faults/all_rise_held`` leaves LIMIT1 at 0 in the
rise section. The workload run then prints ``all-domain rises judged 0``
and fails on ``check all_domains_rise_together: section "every domain
rises together" judged no interval in which all eight domains rose``.

The all-idle run
~~~~~~~~~~~~~~~~

The run sets the block up as firmware leaves it at rest: the shadow table
loaded and swapped in, the weights of point 0 written, REQ_INDEX 0 on
every domain, a package limit and a thermal trip, and LIMIT_EN on. The
domains have events while IDLE_AUTO is set to 8 on each, then fall quiet
and enter idle on their own, every handshake answered within 1 to 6
cycles. All eight are held at depth 3 for 1000 intervals after the last
sequencing step, with every event bus at 0 and no ring packet, and every
edge of the hold is checked: idle requests and acknowledges at 111, no
ratio or regulator command and the command buses still, no event, no
ring byte. After the hold the run reads IDLE_STATE 0xB and STATUS 0x9,
ESTIMATE and every average 0, POINT 0x00000001 (with REQ_INDEX 0 the cap
rises once, to 1, while target and sent index stay 0) and a telemetry
word of the hold with estimate 0, point 0, depth 3 and the temperature.
At 1.0 ns the set-up takes 13.5 % of the run's 79.9 us, the hold 80.1 %
and the reads 6.3 %. No BIST runs, so that the activity is that of the
block at rest. The fault case ``tests/faults/all_idle_awake`` leaves
domain 5 without automatic entry, and the run fails on ``all_idle_entry``.

The model starts counting quiet intervals at the IDLE_AUTO write, while
the RTL counts them whether IDLE_AUTO is set or not. The specification
does not say which is meant; the run keeps the events on until every
IDLE_AUTO write has landed, and the difference is listed in the
testbench's known limits.

Bounded waits
~~~~~~~~~~~~~

Every wait and polling loop of ``tb/pmc_tb.sv`` was read; the model has
none. A wait that runs out now fails with ``wait ran out in TASK (test
NAME): WHAT``. Line numbers are those of commit 2b7b42a.

.. list-table::
   :header-rows: 1

   * - Task and line
     - Waits for
     - Bound
     - Before, at the bound
     - Now
   * - ``ring_job`` 1883
     - the ring server to finish a job
     - 6,000 ring cycles a job, 64 more a streamed word (longest seen 144,
       and 12 a word), by one monitor of the server
     - no bound
     - named failure; every job wait then ends with an empty reply
   * - ``srv_ring_packet`` 1396, ``srv_ring_pair`` 1570
     - the request's bytes back, its RESULT
     - queue + 4 and 24 ring edges
     - request failed; RESULT silent
     - both fail by name, unless within 24 edges of a ring reset
   * - ``srv_ring_access`` 1790, 1806
     - ACCEPTED, then DONE or ERROR
     - 200 tries, 400 RESULT packets
     - failed, unnamed
     - named
   * - ``wait_write_slot`` 2101
     - a landing window clear of the zones
     - 200 ring edges (4,000 for a placed offset)
     - failed "no write slot"
     - named, with the phase
   * - ``srv_stream_writes`` 2143
     - each write accepted
     - 100 tries
     - failed
     - named
   * - ``srv_ring_stray`` 2171
     - stray bytes sent
     - count + 64 ring edges
     - no bound
     - named
   * - ``srv_ring_sync`` 2186
     - the request complete
     - 400 RESULT packets
     - failed
     - named
   * - ``wait_packet_queued`` 3578 (five callers)
     - a request packet queued
     - 6,000 ring cycles
     - no bound
     - named
   * - ``wait_ring_released`` 2267 (power-on and reset tasks)
     - ring reset released four edges ago
     - 64 ring periods
     - no bound
     - named
   * - ``bist_run`` 2296
     - ``bist_done``
     - 20,000 cycles
     - failed
     - named
   * - ``wait_commands_settled`` 2365
     - goals reached
     - the caller's count
     - failed, unnamed
     - named
   * - ``wait_caps_back`` (``fall_and_climb``, ``therm_fall_and_climb``)
     - caps back at their goals
     - 40 intervals
     - silent
     - named
   * - ``wait_caps_at_top`` (both workload sections)
     - caps at 31
     - 40 intervals
     - silent
     - named
   * - ``wait_averages_under_floor``
     - every average under the ceiling of point 0
     - 40 intervals
     - new
     - named
   * - ``wait_steps``, ``wait_steps_since`` 3890
     - the model's limiter steps
     - count + 6 intervals
     - no bound
     - named
   * - ``test_limits`` 3538 and two loops
     - the model's request at 10, the next step
     - 4 intervals, ``wait_steps``
     - no bound
     - named
   * - ``therm_write_at`` 4369
     - the step that sees the write
     - boundary + 4 intervals
     - no bound
     - named
   * - ``therm_swap_hot`` 4240
     - a slot for the swap request
     - 6,000 ring periods
     - no bound
     - named
   * - ``reset_after_commands`` 4952, 4958
     - the replay opening and closing
     - 2 intervals each
     - no bound
     - named
   * - ``time_first_settle`` 4834
     - the first rising ratios
     - 16 intervals
     - reported as "rose -1"
     - named as well
   * - ``test_backpressure`` 3399, 3436
     - a rise accepted, then ``vreg_valid`` and every goal at 31
     - 6 intervals each
     - silent
     - named
   * - ``wait_pins`` 3106, ``wait_idle_stable`` 3115
     - pin levels, a settled sequence
     - the caller's count
     - failed, unnamed
     - named
   * - ``test_all_idle``
     - every domain at depth 3 by automatic entry
     - 16 intervals
     - new
     - named check ``all_idle_entry``

Loops with a fixed count whose end is checked after them (the test_idle
entry loops, ``therm_landings``, the 30-try RESULT loops, the power-on
register reads), waits for a fixed edge or time of a free-running clock,
BIST-end loops in the same fork as ``bist_run``'s bound, and the clock
generators and daemons stay as they were. The first form of the ring job
bound, written inside the wait, was copied by Verilator into every
register access: its largest generated file grew from 11 to 40 MB and the
build from 81 to 147 s. One monitor of the server now bounds every job,
and the build is back at 86 s.

Runs against periods
--------------------

``make bench-periods`` ran every run of the design bench in the
four-state simulator with the RTL's assertions and through the sign-off
command's bench in Verilator, at each period, on commit 7ed3b72:

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - Four-state, 12 runs
     - Sign-off bench (Verilator)
     - All-domain rises judged
     - Verilator time of the 12 runs
   * - 0.8 ns
     - 12 pass
     - 16 of 16
     - 31
     - 50.1 s
   * - 0.9 ns
     - 12 pass
     - 16 of 16
     - 31
     - 35.8 s
   * - 1.0 ns
     - 12 pass
     - 16 of 16
     - 31
     - 38.0 s
   * - 1.25 ns
     - 12 pass
     - 16 of 16
     - 31
     - 37.2 s
   * - 2.0 ns
     - 12 pass
     - 16 of 16
     - 31
     - 29.5 s

The times were taken beside a sign-off run. On a quiet machine the twelve
runs took 29.5 s at 1.0 ns and 37.8 s at 0.8 ns, against 29.3 s for the
twelve runs of 2.2 at 1.0 ns; sign-off runs the bench at 1.0 ns. At 1.0 ns
every run also passes on the synthesized and the final netlist from three
random starts and from all ones (sign-off's gate-level check, 24 of 24,
below). The cases bench passes 4 of 4 at 1.0 and 1.25 ns.

Assertions from a random start
------------------------------

Each reset pin reaches the logic through the two flip-flops of
``pmc_reset_sync``. From a random start both can hold 1, so the logic sees
``rst_n`` high at the first one or two edges and runs them from its random
state; the pin's 0 reaches it by the third edge. A concurrent assertion
samples its operands before the edge, while its disable condition reads
``rst_n`` after the edge in the four-state simulator and before it in
Verilator. An assertion disabled by ``rst_n`` alone therefore judged the
random state at the first edge, and in Verilator also the state one edge
on at the second. Immediate assertions inside clocked blocks read
``rst_n`` before the edge, as the logic does, and fired at the first
edge. Commit 16904a5's guard, ``$past(rst_n)`` alone, still let Verilator
judge the second edge when both stages start at 1.

Every such assertion now requires the synchronized reset high at the two
samples before the edge as well: ``{$past(rst_n), $past(rst_n, 2)} !==
2'b11 ||`` ahead of a concurrent property, ``&& $past(rst_n) &&
$past(rst_n, 2)`` in the guard of an immediate one. Before its first
samples ``$past`` gives 0 or X in both simulators, so no start supplies
both samples until the reset has acted, and after each reset the first two
edges are not judged. Each edit was made in place, so no source line
moved.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Line
     - Why it fired before reset
     - Plant (``tests/faults/``), run, first firing
   * - slot count bound
     - ``pmc_mac_lane.sv`` 185
     - random slot counts above 192 at the first edge
     - ``lane_count_kept``: a counter read keeps the count; cases
       ``reset_state``, 18.7 us
   * - weight read presented
     - ``pmc_estimator.sv`` 421
     - random ``read_valid`` with the weight memory not enabled
     - ``weight_read_unenabled``: weight enable from ring grants only;
       cases ``held_start``, 29.5 ns
   * - ``a_six_at_most``
     - ``pmc_mbist_controller.sv`` 183
     - random ``bist_select`` with more than six bits
     - ``bist_session_seven``: session 1 selects seven memories; cases
       ``held_start``, 12.2 us
   * - ``a_select_with_command``
     - ``pmc_mbist_controller.sv`` 184
     - random ``bist_select`` with ``bist_ce`` low
     - ``bist_select_idle``: ``bist_select`` loads without ``active``;
       cases ``held_start``, 17.3 us
   * - ``request_waits_for_ack``
     - ``pmc_idle_sequencer.sv`` 325
     - a random state turns a request whose random acknowledge differs
     - ``idle_handshake_skipped``; ``idle``, 35.5 us
   * - ``a_shadow_write``
     - ``pmc_limiter.sv`` 753
     - a random register-file state presents a write to the active table
     - ``active_table_writable``; ``ring``, 22.5 us
   * - ``a_fetch_done``
     - ``pmc_limiter.sv`` 755
     - random ``est_valid`` with the prefetch busy
     - ``prefetch_endless``; cases ``held_start``, 42.5 ns
   * - ``a_cap_step``
     - ``pmc_limiter.sv`` 761
     - Verilator: a first edge from random step flags raises a cap above
       its request
     - ``cap_step_two``: a cap rises by two; ``limits``, 112.6 us
   * - ``a_hot_cap``
     - ``pmc_limiter.sv`` 766
     - Verilator: a first edge from a random ``step_up`` raises a hot
       domain's cap
     - ``hot_cap_rises``; ``thermal``, 17.9 us
   * - port invariants
     - ``pmc_registers.sv`` 514, 515, 518, 519
     - the state one edge on from random requests and acknowledges, judged
       at the second edge
     - ``memory_two_ports``, ``register_ack_held``,
       ``memory_request_pulse``, ``memory_data_toggles``; cases
       ``reset_state`` and ``held_start``, 7.9 us to 11.6 us (515: 85.5 ns)
   * - ``one_read_in_flight``
     - ``pmc_telemetry.sv`` 155
     - random read pipeline flags overlap
     - ``telemetry_reads_overlap``; ``ring``, 109.0 us
   * - ``a_ratio_safe``
     - ``pmc_vf_command.sv`` 307
     - Verilator: a ratio raised at the first edge, judged against random
       settle and known state
     - ``ratio_before_settle``; ``backpressure``, 37.3 us
   * - ring half invariants
     - ``pmc_ring_bridge.sv`` 157, 158
     - the ring half one ``ring_clk`` edge on from a random state
     - ``bridge_busy_early``, ``bridge_result_not_pending``; cases
       ``held_start``, 82.3 ns

``make bench-faults`` applies each patch to a copy of the sources and runs
the named run in the four-state simulator; all 19 cases (these 17 and the
two bench faults above) fail on their assertion's line or check, and
every first firing comes after the reset is released. The target itself
fails on a patch that does not apply, on a run that passes, on a log
without the expected text and on an empty folder. Assertions that never
fired from any start keep their guards: three cannot fire from any state
by their own logic (``write_and_read_apart``, ``one_request_at_a_time``,
``a_command_held``), and ``a_six_macros_at_most``, the ring bridge's 168,
171, 179 and 180 and the ring node's 187 already had one-edge guards that
sufficed.

``make random-starts`` runs the cases bench's ``held_start`` case, which
holds both resets from its first edge and then reads over the ring and
runs BIST, from 12 random starts in the four-state simulator and 30 in
Verilator (``--assert --x-initial unique``, ``+verilator+rand+reset+2``),
at 1.0 ns. The before counts are of the same target on the RTL of 2b34d51;
400 further starts in each simulator, cut at 300 ns, were sampled once.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Four-state, 12 starts
     - Verilator, 30 starts
     - Four-state, 400
     - Verilator, 400
     - After, every start
   * - ``a_six_at_most``
     - 6
     - 11
     - 176
     - 191
     - 0
   * - ``pmc_mac_lane.sv`` 185
     - 4
     - 9
     - 135
     - 122
     - 0
   * - ``a_select_with_command``
     - 5
     - 7
     - 100
     - 114
     - 0
   * - ``a_fetch_done``
     - 4
     - 6
     - 40
     - 64
     - 0
   * - ``pmc_estimator.sv`` 421
     - 1
     - 5
     - 39
     - 63
     - 0
   * - ``one_read_in_flight``
     - 2
     - 4
     - 97
     - 104
     - 0
   * - ``request_waits_for_ack``
     - 2
     - 2
     - 54
     - 69
     - 0
   * - ``a_shadow_write``
     - 2
     - 2
     - 25
     - 33
     - 0
   * - ``pmc_registers.sv`` 514
     - 1
     - 2
     - 30
     - 25
     - 0
   * - ``a_ratio_safe``
     - 0
     - 2
     - 0
     - 9
     - 0
   * - ``pmc_registers.sv`` 518
     - 1
     - 0
     - 12
     - 6
     - 0
   * - ``pmc_registers.sv`` 515
     - 0
     - 0
     - 11
     - 16
     - 0
   * - ``a_cap_step``
     - 0
     - 0
     - 0
     - 10
     - 0
   * - ``a_hot_cap``
     - 0
     - 0
     - 0
     - 11
     - 0
   * - ``pmc_ring_bridge.sv`` 158
     - 0
     - 0
     - 4
     - 5
     - 0
   * - any, starts with a firing
     - 9 of 12
     - 13 of 30
     - 265 of 400
     - 210 of 400
     - 0

``make random-starts-fault`` removes the guard of ``a_six_at_most`` in a
copy of ``rtl/``; it then fires in 6 of 12 and 11 of 30 starts, and no
other assertion does. The guard rests on ``$past`` having no value of 1
before its first samples, which both simulators showed; a simulator that
randomized its ``$past`` registers could judge the second edge again.

Arrays written by several clocked blocks
----------------------------------------

Verilator warns (MULTIDRIVEN) of 15 arrays that several clocked blocks
write: the event counters' ``counter``, the estimator's ``estimate``,
``wt_addr`` and ``cnt_rd_pair``, the limiter's ``entry_code``,
``entry_ratio``, ``ceiling_req``, ``ceiling_cap`` and ``ceiling_up``, and
the V-F command's ``sent_point``, ``sent_ratio``, ``sent_valid``,
``accepted_code``, ``known`` and ``settle_timer``.

Release 2.2 gave each group of these registers a clock gate, and each
group is written by its own ``always_ff`` inside the generate loop that
makes its gate: ``estimate[d]`` in ``g_estimate[d]`` on ``estimate_clk[d
/ 2]``, ``counter[j]`` in ``g_counter[j]`` on that counter's gate. A block
writes only the elements its genvar names, and a genvar is a constant, so
no element has two writers, and the rule that nothing else writes what an
``always_ff`` writes holds element by element. Verilator flags one
variable whose elements take different clocks as a matter of style and
simulates it correctly, only more slowly; the four-state simulator,
synthesis and the sign-off command's reading of the RTL accept it without
a message.

Synthesis keeps one flip-flop per bit under the array's own name, such as
``u_estimator.estimate[0]`` to ``[255]``, and its register record puts
each bit behind the gate of its own block (the estimates of domains 0 and
1 behind ``g_estimate_slice[0].u_estimate_gate``, each counter behind its
own ``u_counter_gate``, each limiter entry behind
``g_entry[d].g_slot[j].u_entry_gate``, each domain's V-F state behind the
gates of ``g_domain[d]``). All 256 estimate bits, 64 weight-address bits
and 24 read-pair bits are kept. The gating proof pairs every one of these
flip-flops with its 2.1.1 twin, in which each array was one block on
``clk`` with an enable, and proves equal next states with each gate read
as an enable, so every element is written by exactly the 2.1.1 logic. The
equivalence check of the stitched netlist reads the RTL through the
reference that synthesis writes, which splits the arrays in the same way.

At the next RTL change each array can be split by gate: declare the
register inside the generate block that owns its gate (``logic [31:0]
value`` in ``g_estimate[d]``, with ``assign estimate[d] = value``), or
keep one array per slice written by one ``always_ff`` a slice. Each
variable then has one writer and one clock. The flip-flops take new names
(``u_estimator.g_estimate[3].value[5]`` for ``u_estimator.estimate[101]``),
and with them the netlist, the scan chains and the layout, and the
equivalence check and the gating proof must pair the new names with the
old. The split therefore waits for a change that rebuilds the layout
anyway; the RTL is not changed here.

Netlist and layout
------------------

Synthesis of the 2.2.1 ``rtl/`` gives ``build/pmc_lp/synth/pmc.v`` equal
byte for byte to the netlist that release commit 4703b57 builds (md5
8465d4f53e6a9481ebd74a1e97fab3d4). Synthesis's register record gains 33
rows, the ``$past`` samples of the guards, which it removes as unused.
On the main build every later stage of the flow found its inputs
unchanged and was kept, so the final DEF there is run 31's (md5
22285c040a2887b50152172f82a3a9d6); the clean checkout below rebuilds
every stage and compares again. ``make gating-proof NUM_CORES=8`` passes:
the netlist equals its RTL, the 2.1.1 RTL with registers paired and the
gates read as enables, and, with the macro gates bypassed, the macro gate
check holds on all 18 macros.

Sign-off
--------

Commit 7ed3b72 on the main build, 8 threads::

  make signoff NUM_CORES=8 SIGNOFF_CORES=8

  SIGNOFF PASS pmc_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     34 of 34 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       19 of 19 items passed

Every own check, the spare check, the gating proof and the collar gate
fault passed, and each deliberate fault failed as it must. Coverage is
lines 100 % and branches 99.789 % (473 of 474; the arm left is the
telemetry's saturated estimate, which the specification never produces).
The mutation check catches 30 of 30 and 20 of 20 with the cases bench,
and 96.7 % and 90.0 % (29 of 30, 18 of 20) by the design bench alone, the
same as in run 31. The design bench misses mutant 4 (a ring access to
either table loads the write data of both), which changes only the
``wd_in`` pins of a table that is not written and shows only through the
observation register of test mode, and mutants 101 and 112, clock gates
that no longer open for reset, which keep state through a reset that the
design bench never reads back. The cases bench catches all three
(``table_observe`` and ``reset_state``), as ``tb/README.rst`` describes.

The power check on the workload, and with ``-D workload=test=mbist`` and
``-D workload=test=all_idle`` in folders of their own, against run 31
(mW, TT):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 31
   * - ``logic_power_mw``, workload (at most 8.0)
     - 7.51
     - 7.53
   * - ``power_mw``, workload
     - 39.58
     - 39.61
   * - clock tree and gates, flip-flops, other, workload
     - 3.04, 3.99, 0.48
     - 3.04, 4.00, 0.49
   * - workload length
     - 220.4 us
     - 221.8 us
   * - MBIST: standard cells, macros by Liberty, all
     - 12.75, 14.42, 52.41
     - 12.75, 14.42, 52.41
   * - at rest (``all_idle``): standard cells, macros by Liberty, all
     - 6.62, 6.67, 38.54
     - no such run
   * - idle sequencing (``idle``): standard cells, macros by Liberty, all
     - 7.31, 6.36, 38.92
     - the same
   * - setup, hold func SS / TT / FF (ps)
     - +31.6 / +117.4 / +158.0, +35.9 / +21.2 / +10.9
     - the same
   * - IR drop
     - 1.05 %
     - 1.04 %

At rest the standard cells draw almost only clock: 2.79 mW in the tree
and its gates and 3.49 mW in the flip-flops that stay on ``clk``. In the
idle sequencing run, with LIMIT_EN at 0, the limiter takes 1.72 mW,
against 1.02 mW at rest with LIMIT_EN at 1, which suggests gate enables
held open while the limiter is off; this was not looked into.

Release run
-----------

Release 2.2.1 is made from commit 4f944ca. A clean clone of it, with an
empty build folder and the sign-off command's lock beside it, ran on 8
threads, one after the other (13:27 to 14:51)::

  make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record   46 minutes
  make signoff-release NUM_CORES=8 SIGNOFF_CORES=8                   28 minutes
  make handoff NUM_CORES=8                                            9 minutes

  make signoff:          SIGNOFF PASS pmc_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  make signoff-release:  SIGNOFF PASS pmc_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                         PASS  record       19 of 19 items passed

The flow rebuilt every stage from synthesis. The synthesized netlist and
the final DEF equal those of release 4703b57 and run 31 byte for byte
(md5 8465d4f53e6a9481ebd74a1e97fab3d4 and
22285c040a2887b50152172f82a3a9d6). The record run wrote the figures of the
main build: only ``logic_power_mw`` (7.50679 for 7.53059) and
``power_mw`` (39.5846 for 39.6078) changed in ``runs/signoff.csv``, and
the release run found every figure within its bar and nothing pending.
Every own check, the spare check, the gating proof and the collar gate
fault passed, and each deliberate fault failed as it must.

``make handoff`` passed every check, each with its fault failing: 560
ports in the LEF and the three views, the abstract equal to 1.1.1's (562
pins, 28 obstruction shapes, 21 M7 openings), M1 to M6 obstructed and M7
less the 21 openings, the SPEF annotating every loaded net, every judged
port of the views within 5 ps of flat timing (worst 2.73, 2.64 and
3.05 ps at SS, TT and FF), the chip-level trial routing 688 of 688 nets
with 0 violations, the MBIST description at 7,685 cycles and the scan
description. The abstract, netlist, SPEF, the three timing views, the
four SDC files and the MBIST, scan and spare descriptions are byte for
byte those of run 32; the GDS differs only in its dates, and KLayout's
layout comparison finds its 259 cells identical. ``.ci/run`` passed on a
clean clone of 4f944ca with an empty HOME in 1,042 s.

Not done
--------

- The bench's fault cases ran in the four-state simulator only, not in
  Verilator (the all-idle fault also in Verilator).
- Periods outside 0.8 to 2.0 ns were not run.
- The twelve runs take 30 s in Verilator at 1.0 ns on a quiet machine and
  up to 50 s at 0.8 ns beside a sign-off run, against the sign-off
  command's guide of 40 s together.
- Assertions whose guards were not changed were not planted again.
- The arrays written by several clocked blocks are unchanged.
- The limiter's power with LIMIT_EN at 0 was not analysed.
