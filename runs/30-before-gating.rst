Run 30: before the gating of release 2.2
========================================

Release 2.2 starts from the 2.1.1 sources, merged into ``rtl/`` and
``tb/`` at commit 12b0b07. Before any gate went in, we read three open
faults of the verification to their causes and measured where the 2.1.1
power goes, by unit and by kind of cell, and how often each register group
changes on the workload. None of the faults is in the function of the RTL.
Two are in the locked bench and are proposed below as changes to it, and
one is in a limiter assertion, fixed in commit 16904a5.

Bench failures at 0.8 ns and 2.0 ns
-----------------------------------

``thermal_reset`` fails at a ``clk`` period of 0.8 ns with 304 command
errors, the first at edge 37647::

  [30162000] replay of interval at 37626: goals known 0, changed 0, 64 events from 37639, best offset 12 with 100 errors
  BENCH FAIL t=30162000: command rules: edge 37647: domain 3 ratio command 30/162, goal 31/167

The bench places six THERM_LIMIT writes at fixed cycles of an interval and
holds the model's limiter step until each write's RESULT is back over the
ring, about 57 ns after the write is taken. The next interval's replay
opens at a fixed cycle (boundary + 77) and closes the held one with the
old goals. A write taken at cycle 8 is known at cycle 65 at 1.0 ns, 12
cycles early, but at cycle 79 at 0.8 ns, two cycles late. The wait is in
ring time and the deadline in ``clk`` cycles, so the bench fails at short
periods. At 0.9 ns the writes just fit.

``backpressure`` fails at 2.0 ns on one check::

  BENCH FAIL t=67502000: check limiter_on_resumes_commands: 6 regulator commands after LIMIT_EN was set again, with seven domains waiting

The last section writes REQ_INDEX = 31 for all eight domains, clears
LIMIT_EN and counts the commands after LIMIT_EN is set again. A REQ_INDEX
write is used from the limiter's next step, and the ring writes take a
fixed time, two intervals at 1.0 ns but one at 2.0 ns. At 2.0 ns domain 7
still has its old goal when LIMIT_EN falls, so only six domains wait.

The workload's section "Every domain rises in the same intervals" sets
every event level to 1 and every REQ_INDEX to 31 and waits 40 intervals
for every cap to reach 31. On the default seed every cap stays at 0 and
the loop runs out without a message. The table's ceiling at point 0 is
40 x 2^16 = 2,621,440, and with event level 1 and the weights of the run
the domain averages are 10.8 to 16.6 million, so every domain is over its
ceiling at point 0 and steps down in every interval::

  over0 headroom1 ... d0 cap0 req31 avg15307697 ceil_m2621440 ceil_up5242880 hot0

Proposed changes to the locked bench
------------------------------------

These were applied together to a copy of ``tb/pmc_tb.sv``. With them the
twelve runs pass in the simulator at 0.8, 1.0, 1.25 and 2.0 ns, and the
sign-off bench passes 16 of 16 at 0.8 and 2.0 ns (15 of 16 with the locked
bench). The locked bench is unchanged.

.. list-table::
   :header-rows: 1

   * - Finding
     - Proposed change to ``tb/pmc_tb.sv``
   * - ``thermal_reset`` at 0.8 ns
     - Keep the write's last landing edge (``wr_hi``). A write placed for a
       known step is applied to the model once its ACCEPTED status is back
       and that step is the next one due (in ``request_accepted``, and in
       ``schedule_event`` for the other order). The RESULT is still judged
       as before.
   * - ``backpressure`` at 2.0 ns
     - Before LIMIT_EN is cleared, wait for ``vreg_valid`` and every
       domain's goal at 31 (a function ``goals_at(31)`` over the replay's
       goals), with the same bound of six intervals.
   * - all domains rise
     - Stop the events and write LIMIT1 = 0 for the section, wait until
       every model average is under the ceiling of point 0, then write
       LIMIT1 = all ones. All eight caps then rise together from 1 to 31,
       and the replay judges 31 all-domain rises with no error. The figures
       stay at 8 and 28 cycles.

The limiter's cap assertion
---------------------------

From a random start ``a_cap_step`` fires for all eight domains at the
first edge, while ``rst_n`` is low. The disable condition reads the
synchronized reset after the edge's update, and the property's operands
are sampled before it. If the synchronizer's first stage starts at 1 and
its second at 0, the limiter is reset at the first edge while the
synchronized reset rises for one cycle, so the assertion judges the random
caps of that edge::

  t=100  pin rst_n=0 sync_meta=1 sync_q=0 main_rst_n=0 cap0=3 update_stage=0100

Commit 16904a5 adds ``$past(rst_n) !== 1'b1 ||`` to ``a_cap_step`` and
``a_hot_cap``, so that only steps made at functional edges are judged. It
fired in 6 of 12 random starts in the simulator and 18 of 30 in Verilator
before, and in none after. A planted step of two at cap 7 still fires it.

Other assertions fire from random starts in the same way and were not
analysed: ``pmc_mac_lane.sv`` at line 185, the BIST controller's two
session assertions, and in Verilator's starts also the estimator, idle
sequencer, limiter (two more), register file, telemetry and V-F command
assertions. Each is disabled by the synchronized reset alone. Sign-off's
bench and gate-level runs are not affected, since neither starts the RTL's
assertions from a random state.

Power of release 2.1.1 by unit and kind
---------------------------------------

``make power-split`` (``scripts/power_split.py``) reads the sign-off power
check's instance table of the 2.1.1 final database (run 28) with its DEF.
A cell's kind comes from its library cell and output net: cells on clock
nets are the clock tree, ICG cells the clock gates, DFF, SDF and latches
the flip-flops, SRAMs the macros. Its unit is the top of its instance name,
or for the cells that synthesis and repair leave unnamed the unit that most
of their loads belong to. Leaf buffers whose sinks lie in several units
stay in a shared row. ``make power-split-fault`` stops the split on a copy
of the table without its leakage column. Figures in mW at TT on the
workload:

=====================  ==========  ===========  ==========  =====  ======
Unit                   Clock tree  Clock gates  Flip-flops  Other   Logic
=====================  ==========  ===========  ==========  =====  ======
u_limiter                   0.537        0.000       2.898  0.094   3.529
g_counters                  0.307        0.000       1.738  0.088   2.132
u_estimator                 0.147        0.005       1.065  0.129   1.346
u_vf_command                0.105        0.000       0.648  0.009   0.762
g_weight                    0.157        0.000       0.443  0.047   0.647
g_telem                     0.123        0.000       0.448  0.045   0.616
u_telemetry                 0.000        0.000       0.448  0.005   0.453
u_thermal                   0.029        0.000       0.367  0.001   0.396
g_idle                      0.059        0.003       0.286  0.002   0.351
u_registers                 0.003        0.000       0.157  0.011   0.171
g_table                     0.031        0.000       0.098  0.011   0.140
u_ring_bridge               0.000        0.000       0.126  0.005   0.131
u_mbist                     0.000        0.000       0.086  0.001   0.087
u_ring_node                 0.010        0.000       0.042  0.012   0.064
reset synchronizers         0.000        0.000       0.006  0.000   0.006
clock tree, shared          2.530        0.000       0.000  0.000   2.530
=====================  ==========  ===========  ==========  =====  ======
Total                       4.037        0.008       8.855  0.460  13.361
=====================  ==========  ===========  ==========  =====  ======

The macros add 50.765 mW to the table (the Liberty's clock-pin energy on
every edge and their leakage), and the requirements' estimate of 25.25 mW
comes on top, for 89.38 mW in all. The flip-flops are two thirds of the
logic power, and every flip-flop takes about 1 uW from its clock pin
whether it loads or not.

Load shares of the register groups
----------------------------------

``make load-share`` (``scripts/load_share.py``) runs the workload on the
RTL in the simulator with a dump of every value change, and counts for
every register group of the synthesized netlist the cycles in which any of
its bits changes, and for every clock gate the cycles in which its enable
is high. A change share is the lower bound of the group's load share. On
the 2.1.1 RTL the 9,040 flip-flops change in 3.5 % of the cycles, weighted
by flip-flops:

===================  ==========  =======================
Unit                 Flip-flops  Weighted change share %
===================  ==========  =======================
u_limiter                  2446                     0.96
u_estimator                1872                     3.33
g_counters                 1416                     8.52
u_vf_command                556                     0.66
u_registers                 511                     0.14
u_telemetry                 387                     0.66
g_telem                     368                     4.07
g_weight                    368                    13.01
g_idle                      336                     0.13
u_thermal                   320                     0.01
u_ring_bridge               179                     2.17
u_ring_node                 122                    24.94
g_table                      80                     8.91
u_mbist                      71                     0.59
reset synchronizers           8                     0.00
===================  ==========  =======================
Total                      9040                     3.52
===================  ==========  =======================

The largest groups that stay still are the limiter's accumulators (344
bits, 0.17 %), the estimates (256, 0.16 %), the domain averages (256,
0.17 %), the telemetry write data (256, 0.52 %), the prefetched entries
(2 x 256, 1.6 %), the package accumulators (141) and the settle timers
(128, 2.0 %). The event counters change in 9.5 % of the cycles. Of the
existing gates, the lanes' are open in 17.2 % of the cycles, the idle
timers' in 0.01 % and the register file's write gate in 0.03 %. These
tables chose the groups of release 2.2: every group of eight or more
flip-flops whose 2.1.1 load condition is not true in every cycle.

Not done
--------

- The bench changes were run in a copy only; the locked bench fails as
  before at 0.8 ns (``thermal_reset``) and 2.0 ns (``backpressure``).
- The other assertions that fire from a random start were not changed.
- The load share of a group that 2.1.1 loads in every cycle is a change
  share only; such groups stay on ``clk`` (the domain and package
  averages, the telemetry write data and addresses, the thermal filter).
