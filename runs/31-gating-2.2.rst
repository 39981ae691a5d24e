Run 31: release 2.2, the gated 1.0 GHz grade, signed off
=========================================================

Commit 6c46a48 built in the main build folder on 8 threads::

  make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record

which runs the flow from RTL to GDS, ``signoff run signoff/pmc_lp.toml``,
the own checks and their faults, the floorplan checks of the first
placement and the routed DEF, the spare check and its faults, the gating
proof and its faults and the collar gate fault. It took about 41
minutes.

Verdict
-------

::

  SIGNOFF PASS pmc_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
N/A   record       17 figures were written to runs/signoff.csv, not compared

The 17 figures are committed in ``runs/signoff.csv``. The own checks, the
spare check and the gating proof passed, and each deliberate fault failed
as it must (below).

Three layouts came before this one. The first gated layout with every unit
in (the same RTL without the per-slice estimator gates and with the collar
and BIST broadcast gates closed in reset) passed every sign-off check but
the record, with setup at SS +16.1 ps, and its power split gave the figures
that chose no further group. Its own checks found the reset check failing:
``scan_out[0]`` stayed unknown after reset, at the end of a chain through a
collar whose command gate opened only for a non-zero command, so in four
states it never left X. Every gate of a register with a reset now opens in
reset (commit 527b984). The next layout missed setup in func and mbist at
SS by 0.4 ps on ``idle_clkstop_ack[0]`` to ``g_idle[0].u_idle.request[0]``,
a path that the test view's hold repair had padded with two buffers past
its functional budget::

  0.6800    1.0150 ^ input external delay
  0.0548    1.1051 ^ hold16641/Y (HB1xp67_ASAP7_75t_R)
  0.0361    1.1997 ^ hold14301/Y (BUFx4_ASAP7_75t_R)
  0.0259    1.2256 ^ hold15429/Y (BUFx2_ASAP7_75t_R)
                    -0.0004   slack (VIOLATED)

A setup repair of the routed database in the functional view, by sizing or
by removing buffers, could not take it back (the flow's view read +5.7 ps
there, sign-off -0.4 ps). The test view of the ECO now bounds the north
inputs and ``vreg_ready`` by one main period, so hold repair keeps their
functional setup (commit 5705f05): setup at SS rose to +35.9 ps. Its own
checks then found ``scan_out[4]`` unknown after reset, its chain ending on
``u_registers.read_value[11]``, which has no reset and whose gate first
opens on a register read. The chains now end on a register with a reset
(commit 6c46a48), and this run is of that layout.

Power
-----

``make power-split`` on this run's power table and DEF, against run 30's
split of 2.1.1 (mW, TT, workload):

======================  =====  ======  ===========  ======
Kind                     Cells    2.2  2.1.1 cells   2.1.1
======================  =====  ======  ===========  ======
Flip-flops               9,151   3.997        9,153   8.855
Clock tree                 772   2.900          537   4.037
Clock gates                309   0.142           17   0.008
Other cells                       0.491                 0.460
Logic                             7.531                13.361
Macros, Liberty             18   6.827           18  50.765
======================  =====  ======  ===========  ======

By unit (logic power, mW):

===================  =====  ======
Unit                   2.2   2.1.1
===================  =====  ======
u_limiter            1.627   3.529
g_counters           0.915   2.132
u_estimator          0.762   1.346
g_weight             0.437   0.647
u_telemetry          0.437   0.453
g_telem              0.397   0.616
u_thermal            0.379   0.396
g_idle               0.213   0.351
u_ring_bridge        0.134   0.131
u_vf_command         0.130   0.762
g_table              0.115   0.140
u_ring_node          0.056   0.064
u_mbist              0.055   0.087
u_registers          0.038   0.171
reset synchronizers  0.006   0.006
clock tree, shared   1.830   2.530
===================  =====  ======
Total                7.531  13.361
===================  =====  ======

The flip-flops fall from 8.86 to 4.00 mW: 6,427 of the 9,040 are behind
gates, open in a few % of the cycles. The clock tree falls from 4.04 to
2.90 mW although it has 772 cells against 537, since the
buffers below a closed gate do not switch. The 309 gates take 0.14 mW.
What is left is mostly the free-running registers that 2.1.1 loads in
every cycle: the domain and package averages (352), the telemetry write
words and addresses (320), the thermal filter (240 and its 80
synchronizer stages), the event buses' input registers (264) and the
collars' observation registers (560).

The macros' Liberty power falls from 50.8 to 6.83 mW, since each macro is
clocked only with its chip enable high (weights 13.3 % of the cycles,
telemetry 1.4 %, tables about 24 %). That part is the model's and is not
in the goal (specification, Release 2.2).

Gated groups and their shares
-----------------------------

``make load-share`` on the workload, gates by unit (enable share is the
mean over the unit's gates of the cycles in which the gate is open):

====================  =====  ==========  ================
Unit                  Gates  Flip-flops  Enable share %
====================  =====  ==========  ================
u_limiter                56        2042               8.0
u_estimator              30        1827              10.2
g_counters              136        1152               6.1
u_vf_command             26         507               0.5
u_registers               6         492               0.9
g_idle                   16         168               0.2
collars                  18         194               3.5
u_mbist                   1          29               3.5
u_telemetry               2          16               0.2
memories, weight          8    8 macros              13.3
memories, telemetry       8    8 macros               1.4
memories, V-F tables      2    2 macros              24.5
====================  =====  ==========  ================

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 31)
     - Release 2.1.1 (run 28)
   * - ``logic_power_mw``, goal at most 8.0
     - 7.53
     - 13.36
   * - ``power_mw``
     - 39.61
     - 89.38
   * - clock gates
     - 291 register, 18 memory
     - 17
   * - clock tree cells
     - 772
     - 537
   * - mean insertion of ``clk`` at the registers, SS / TT / FF
     - 319.8 / 233.5 / 184.3 ps
     - 287.8 / 212.1 / 169.2 ps
   * - register skew, SS (flow's report: gated / free-running)
     - 41.8 ps; 32.2 / 30.5 ps (sign-off 40.6 ps)
     - 23.8 ps (sign-off)
   * - setup func and mbist, SS / TT / FF
     - +31.6 / +117.4 / +158.0 ps
     - +17.8 / +106.8 / +153.4 ps
   * - hold func and mbist, SS / TT / FF
     - +35.9 / +21.2 / +10.9 ps
     - +32.1 / +20.0 / +12.4 ps
   * - setup shift and capture, SS / TT / FF
     - +4,019.6 / +4,306.5 / +4,464.5 ps
     - +4,106.9 / +4,369.3 / +4,513.7 ps
   * - hold shift and capture, SS / TT / FF
     - as func
     - as func
   * - macro paths, worst (at least 60 ps)
     - 167.9 ps (into g_telem[1], mbist)
     - 170.5 ps
   * - clock slew, worst at SS / TT / FF (at most 100 ps)
     - 62.7 / 52.7 / 48.8 ps
     - 85.7 / 57.1 / 51.7 ps
   * - static IR drop
     - 1.04 % (VDD 1.02, VSS 1.04)
     - 2.56 %
   * - SLVT share
     - 5.5 %
     - 5.7 %
   * - utilization (sign-off)
     - 56.4 % (53.4 % at the first placement)
     - 55.1 %
   * - cells after synthesis, placed and routed
     - 44,626; 58,441
     - 44,199; 54,854

Function and proofs
-------------------

The sign-off bench (the locked bench's 12 runs, 16 items) passes on the
RTL, and the gate-level check runs it on the synthesized and the final
netlists from three random starts and all ones (24 of 24). Coverage by the
design's own bench is 100 % of the lines and 99.79 % of the branches, with
the hold arms of the gated blocks left out and named in
``signoff/pmc_lp.toml``: a gated block is clocked only when its condition
or the reset holds, so its hold arm sees no edge. The mutation check
catches 29 of 30 and 18 of 20 by the locked bench alone, and 30 of 30 and
20 of 20 with the cases bench, whose ``reset_state`` and
``table_observe`` runs were written for the three survivors of an earlier
draw (an event counter's reset term, an accepted code's reset term, and a
table's write data in test mode).

The gating proof passed, and its faults failed as they must::

  gating-proof: PASS the netlist of pmc against its own RTL, in 5 s
  gating-proof: PASS pmc against the 2.1.1 RTL, registers paired, gates read as enables, in 6 s
  gating-proof: PASS the netlist of pmc with its macro gates against its own RTL, in 5 s
  check_macro_gates: PASS 18 macros (16 fakeram7_256x32, 2 fakeram7_64x28) behind 18 clock gates, ...
  gating-fault-write-gate: PASS the proof failed on the register file's write registers, as it must
  gating-fault-macro-gate: PASS the check failed on the enable of g_weight[0].u_collar.g_sram.u_sram.u_ram's gate, as it must

The own checks on the final database, each with its fault failing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - macro paths, func and mbist at SS
     - 18 of 18 macros, worst 167.9 ps (into ``g_telem[1]``)
   * - macro gates in the final netlist
     - 18 macros behind 18 gates on their chip enables
   * - scan shift, final netlist
     - 9,040 cells in 8 chains of 1,130, three loads and unloads
   * - scan capture
     - 18 of 18 macros observable and controllable; 4,800 of the 6,427
       gated cells held their value behind 255 of the 291 gates while
       closed (the other 36 gates were open in every pattern)
   * - four-state reset check
     - every output known in all 400 cycles after release, ``scan_out``
       among them
   * - clock slew, every pin, mode and corner
     - worst 62.7 ps (SS), 52.7 (TT), 48.8 (FF)
   * - SLVT share
     - 5.5 % of 58,441 logic cells
   * - floorplan, first placement and routed
     - 53.3 % at the first placement (at most 58 %), pins, die and M7
       bands of 1.1.1, no signal wire in a band
   * - spare check
     - 110 clusters, 1,540 spare and tie cells, 158.8 um2; every site
       within 16.8 um of an unused spare of each type
   * - collar gate fault
     - the MBIST run stops on ``a_six_macros_at_most``

Not run, and open
-----------------

- Release 2.2's hand-off views and its release run from a clean checkout
  were not run here; they are the next job.
- The bench faults at 0.8 and 2.0 ns and the workload's idle all-domains
  section are the locked bench's (run 30), and stand.
- 43 gates clock registers in more than one slice. The estimator's
  domain groups were split by slice; the lanes, the register file's write
  gate and the limiter's gates were left as they are.
- 2,613 flip-flops that 2.1.1 loads in every cycle stay on ``clk``, and no
  group was gated on a new condition with a proof from reset. Operand
  isolation and hold-buffer recovery were not tried: the other cells take
  0.49 mW in all.
- The test view's hold repair adds 1,143 buffers on the routed database
  (1,327 before the north inputs were bounded).
- The power split's clock tree has 1.83 mW that serves several units.
- Not run: DRC outside the deck's 52 of 260 windows, shift hold with
  delays, ATPG, chip-level timing beyond the view comparison.
