Run 34: release 2.3, three design faults of 2.2.1 mended in a new layout
========================================================================

Release 2.3 mends three faults of release 2.2.1 that RTL simulation showed
at the ports with inputs that the interface and the integration notes
allow: the caps wound up while a rise waited for a settle count longer than
an interval, a change of ``bist_mode`` while the block ran mixed the
memories' owners, and the ring node accepted requests after ``rst_n`` had
reset the logic behind them. Each needed an RTL change, so the block is laid
out anew from its RTL with the floorplan, pins, M7 bands, clock tree plan,
spare stage and flow of release 2.2. No earlier ECO or metal script was in
the flow of 2.2, so none leaves it; the release 2.1.1 metal change and its
scripts are built from commit cb65d38, as the README says.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - 1, cap windup: with SETTLE at 320 cycles every cap climbed to 31 on
       the estimates of point 0, then every ratio jumped to point 31 and the
       package sum read 2.12 times LIMIT0
     - Step 6 stepped a cap up on the estimates of the point in force,
       whatever had become of the rise that the previous step chose. Each
       rise waited a full settle count after its latest accepted regulator
       command, and each interval's new goal restarted it.
     - Step 6 steps a cap up only when the domain's sent index also equals
       its target index, compared at edge U(n) + 3 (``step_up`` in
       ``pmc_limiter.sv``). Interface, Limiter, step 6.
   * - 2a, fail bits of good memories after a stop by ``bist_mode``
     - The raw pin gave the macros back to the functional ports at once,
       while each collar's compare pipeline still compared a read that
       never ran.
     - The memories stay with BIST until four edges after the synchronized
       copy falls, after the last issued operation has been compared; only
       BIST reads are compared.
   * - 2b, ring memory accesses reported DONE without effect
     - The register file refused on ``bist_mode`` only when an access
       started; an access already handed to its owner completed while the
       collar had switched the macro to BIST.
     - Accesses are refused from the synchronized copy on, and the
       handover waits for every access in flight, which then completes
       with its effect.
   * - 2c, table entries read during a ``bist_mode`` pulse used
     - The entry registers loaded the table's read data whatever
       ``bist_mode`` was.
     - The handover waits for the read-ahead; an interval that would start
       its weight reads while the copy is 1 or BIST holds the memories reads
       none and gives no estimate, step or step 8.
   * - 2d, telemetry pointer advanced without its record
     - The pointer moved while the record's writes met the switched select.
     - The handover waits for the record's writes.
   * - 2e, the pin neither synchronized nor timed
     - ``bist_mode`` drove the collars' select, the BIST controller and the
       register file directly, and the constraints held it constant in
       every mode.
     - A two-flop synchronizer in ``clk`` (``u_bist_mode_sync``), every use
       from its copy, the select a register of the BIST controller
       (``memory_held``), the pin bounded into the synchronizer like the
       resets, and both the BIST and the functional paths into the macros
       timed in func and mbist.
   * - 3, ring requests accepted after ``rst_n`` had reset the main logic
     - The ring half learnt of ``rst_n`` only through its ``ring_clk``
       synchronizer, up to three ``ring_clk`` edges after the main logic
       had entered reset two ``clk`` edges after the fall.
     - The main reset from ``rst_n`` is asserted only once a ``ring_clk``
       flag of the ring half's reset, synchronized into ``clk``, is set, or
       the ``clk`` copy of ``ring_rst_n`` is low (``entry_enable`` of
       ``pmc_reset_sync``). The shortest ``rst_n`` becomes 16 ``clk`` and 6
       ``ring_clk`` cycles.

The handover waits at most 56 cycles after the first edge that samples
``bist_mode`` at 1 (a sweep over every phase of an interval, with and
without a ring access waiting), so ``bist_start`` now leads by 64 cycles
where it led by 8. The decision of an interval to read no weights was first
taken one edge before its boundary; the bench found it, and it is taken at
the boundary edge as the interface states. Waiting for the ring half's flag
alone let the main logic run unreset for three ``ring_clk`` cycles at
power-on and from a random start, where assertions fired; with the ``clk``
copy of ``ring_rst_n`` the entry of a reset of both pins is that of 2.2.1
again, and the random starts fire none.

Tests
-----

Each fault has a run of ``tb/pmc_cases_tb.sv`` that fails on the RTL of
6691cff (2.2.1) and passes on that of 2.3, at 0.8, 1.0 and 2.0 ns in the
four-state simulator and in Verilator. The failures on 6691cff at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure on 2.2.1
     - On 2.3
   * - 1
     - ``+test=cap_windup``
     - ``POINT 1 reads cap 2, target 2, sent index 0: the cap ran ahead of
       the sent index``, then ``package sum 11468800 (2.06 x LIMIT0)``
     - caps stop at 12, the sum reaches LIMIT0 at record 25, peak 1.000
       times LIMIT0
   * - 2a
     - ``+test=bist_stop``
     - BIST_RESULT ``0000003f`` after stops 785, 1277, 1283 and 1795 cycles
       after the start edge (``000000Xx`` at 259)
     - 69 stops, BIST_RESULT 17:0 at 0 after each
   * - 2b
     - ``+test=bist_access``
     - ``weight write of 07155f0f to 1048 with bist_mode rising 8 cycles
       after the decision completed with 03, the word reads 558ced37
       (before 558ced37)``
     - 39 DONE with effect and 2 ERROR with nothing changed for each kind
   * - 2c
     - ``+test=bist_table``
     - ``domain 0 sent index 5 with ratio 70, the table entry has ratio b0``
     - 110 pulses, every command from its entry
   * - 2d
     - ``+test=bist_telemetry``
     - ``TELEMETRY_PTR 24, but word 23 holds neither the record of interval
       n nor of n - 1 in 8 domains``
     - 18 updates written with their records, 3 not carried out, pointer
       and record in agreement
   * - 2e
     - ``+test=bist_sync`` and the memory models' input check
     - ``2 regulator commands from edge 15097 with bist_mode first sampled
       at edge 15098, expected 4``; ``inputs changed at 8033.000, inside the
       cycle before the clock edge at 8033.500``
     - every trial, and no input change off a clock edge in any run of
       either bench
   * - 3
     - ``+test=ring_reset``
     - ``WRITE decided at 44476.476 ns, 8.976 ns after the main logic
       entered reset at 44467.500 ns (rst_n fell at 44464.566 ns), answered
       ACCEPTED and was lost``
     - 241 falls: 122 writes ran, 87 answered BUSY, 32 accepted and dropped
       within the window

The dropped writes were decided between 1.04 and 2.99 ``ring_clk`` cycles
after the fall at 0.8 and 1.0 ns, the last two edges before the ring half
enters reset. At 2.0 ns a write that waits out the estimator's reads of its
memory is dropped from 3.97 ``ring_clk`` cycles before the fall, which the
interface covers as an access still waiting for its memory.

The design bench and its model follow the new rules: the step at U(n) + 3
with the sent index, LIMIT_EN cleared at e1 + 2, no estimate or step for an
interval whose weight reads meet the copy or the hold, BIST 64 cycles after
``bist_mode``, and the reset entry. ``+test=limits`` places a regulator
acceptance so that the ratio goes out at U(n) + 2 and then at U(n) + 3, and
``+test=thermal`` clears LIMIT_EN one edge before an update and at it, so a
model one edge off fails. The planted fault ``handover_while_busy`` hands
the memories over without waiting and fires the new assertion that no owner
presents an access while BIST holds them.

Other changes
-------------

* The gating proof compares the netlist, each clock gate read as an enable,
  with the RTL whose clock gates are made transparent, registers paired, in
  place of the RTL of 2.1.1. The gates of the MAC lanes and the idle
  timers close while registers that nothing reads would still change, so
  those two modules are proved at their ports from reset instead.
* The MBIST description takes ``bist_mode`` at 1 from the start detector's
  rule and the 64-cycle lead from the interface.
* The constraints drop the case analysis of ``bist_mode`` in func and
  mbist, bound the pin and the ring half's reset flag into their
  synchronizers, and give both a crossing entry.

Layout and figures
------------------

The flow, its scripts and its settings are those of 2.2; only the RTL and
the constraints changed. Synthesis, placement, the tree, routing, the ECO
and the spare stage ran as before, and a second clean checkout gave the
same final DEF. The memory select that now comes from one register of the
BIST controller fans out to the inputs of all 18 macros, which takes the
worst macro path from 167.9 to 109.7 ps, against a limit of 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2.1 (run 33)
     - Release 2.3 (this run)
   * - setup slack, SS, func and mbist
     - +31.6 ps
     - +33.8 ps
   * - hold slack, FF
     - +10.9 ps
     - +12.5 ps
   * - shift and capture setup, hold
     - +4,019.6 ps, +10.9 ps
     - setup +4,046.0 ps, hold +12.5 ps
   * - worst macro path, SS
     - 167.9 ps
     - 109.7 ps
   * - cells after synthesis
     - 44,626
     - 44,127
   * - logic cells placed and routed, area
     - 58,441, 8,141.5 um2
     - 58,818, 8,207.9 um2
   * - utilization at the first placement
     - 53.4 %
     - 53.4 %
   * - wire length
     - 387,262 um
     - 393,372 um
   * - SLVT share
     - 5.5 %
     - 6.6 %
   * - flip-flops (scan), clock gates
     - 9,040, 309
     - 9,049, 309
   * - exceptions, excepted endpoints
     - 30, 680
     - 32, 688
   * - ``logic_power_mw``, ``power_mw`` (TT, workload)
     - 7.51, 39.58 mW
     - 7.61, 39.69 mW
   * - static IR drop
     - 1.04 %
     - 1.05 %
   * - bench: estimate, close to command, MBIST
     - 8, 28, 7,685 cycles
     - 8, 28, 7,685 cycles
   * - mutants by the design bench (all, control)
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage by the design bench, lines and branches
     - 100 %, 99.79 %
     - 100 %, 99.8 %

Sign-off and hand-off
---------------------

From a clean checkout of ad101ab with an empty build folder, on 8
threads:

* ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``: SIGNOFF PASS for
  ``pmc_lp``, 28 checks passed, with the 17 figures above written to
  ``runs/signoff.csv``; every own check (macro paths, macro gates, scan
  shift and capture on the final netlist, the four-state reset check, SLVT
  share, clock slew, the floorplan check of the placed and routed DEF),
  the spare check, the gating proof with ``gating-kept``, and each
  deliberate fault failing as it must;
* ``make handoff NUM_CORES=8``: every hand-off check passed, with the
  abstract equal to that of 1.1.1 rebuilt from eced38b, every judged port
  of the views within 5 ps of flat timing at three corners, the chip-level
  trial, the SPEF, the MBIST description (7,685 cycles, ``bist_start``
  64 cycles after ``bist_mode``) and the scan description, and each
  deliberate fault failing;
* ``make ci`` on a clean clone of ad101ab with an empty HOME: passed in
  1,030 s.

The final DEF of that checkout equals the one built in the working tree
byte for byte. ``make signoff-release`` was not run.

Failed, skipped or open
-----------------------

* A first sign-off of commit a1ee83d from a clean checkout gave SIGNOFF
  PASS (28 passed), but its own checks failed in three places, each a
  fault of the checks and not of the design: the memory models' input
  check took the mark of no change for a change in the netlist benches of
  scan shift and capture, whose clock rises first after a long high phase,
  and the reset fault case found no gate of its own reading the reset of
  the register behind ``bist_done``, which synthesis of 2.3 shares. Both
  are mended (2336dd9, ad101ab) and the run above is of the mended commit.
* Mutant 20 of the sign-off draw survived both benches in the run above:
  ``weights_off`` stuck at 0 where the estimator issues its weight reads.
  An interval that should read no weights then reads them into a macro
  that BIST holds, which only the assertion ``a_no_access_while_held``
  sees, and mutants run without assertions. With a weight READ still in
  flight at the boundary the reads hold the handover four edges longer, and
  ``+test=bist_handover`` of the cases bench (commit 6b0ebfb, after the
  run) starts BIST three edges after the true handover, which fails on the
  mutant in both simulators at 0.8, 1.0 and 2.0 ns. At a release only the
  design bench counts, which still misses it (28 of 30).
* ``make signoff-release`` was not run for 2.3.
* The gates of the MAC lanes and the idle timers are proved at their
  modules' ports from reset, not register by register.
* ``+test=cap_windup`` uses a settle count of 96 cycles, not 320.
