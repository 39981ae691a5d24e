Release 2.1.1: the reset values in metal, and its sign-off
==========================================================

Commit 7a8049b (the patches of ``eco/reset_values``, the metal change and
``signoff/pmc_1g-reset-values.toml``) built in the main build folder on
8 threads::

  make reset-values-layout reset-values-synth NUM_CORES=8
  signoff run signoff/pmc_1g-reset-values.toml -j 4 --record --out build/signoff/pmc_1g-reset-values
  make -k WORK=build/pmc_1g-reset-values -o final RTL_DIR=build/reset-values/src/rtl \
    SPARE_USED=build/pmc_1g-reset-values/spares_used.txt own-checks check-routed spare-check NUM_CORES=8
  make -k reset-values-proof reset-values-proof-fault NUM_CORES=8
  make closure-final WORK=... CLOSURE_SPEF_DIR=...     # 2.0, 2.1 and 2.1.1, with each one's sign-off SPEF

These are the steps of ``make signoff`` for 2.1.1, run one by one while the
clean checkout of release 2.1 (run 27) held the other cores; the 2.0 and
2.1 sign-off runs are those of run 27, whose build this one repeats (the
base check below). The sign-off run took about 40 minutes.

Verdict
-------

::

  SIGNOFF PASS pmc_1g-reset-values: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  N/A   record       16 figures were written to runs/signoff.csv, not compared

The 16 figures are committed in ``runs/signoff.csv`` (commit 27c5cc2).

The base of the change
----------------------

``reset-values-base`` compared the rebuilt 2.1 layout with the committed
base record before the change (DR-28)::

  base_check: PASS outline: units, die and GDS units equal flow/reference/pmc-2.1-base.txt
  base_check: PASS instances: 119733 instances in master, origin and orientation equal flow/reference/pmc-2.1-base.txt
  base_check: PASS layers: 18 layers below M1 equal flow/reference/pmc-2.1-base.txt

The same comparison fails on a copy with ``clkbuf_0_clk`` moved one site,
on that cell alone (``base-check-fault``, run 27).

The change
----------

``eco/reset_values/metal.tcl`` found the seven flip-flops by their register
names, 81 nets of ``main_rst_n``'s tree of the same polarity, and for each
flip-flop the nearest unused spare inverter and NAND2. Distances are from
the flip-flop's centre to the spare's, Manhattan:

====================== ====================== ====== ======================= ======
Flip-flop              Inverter               um     NAND2                   um
====================== ====================== ====== ======================= ======
``settle[6]``          ``spare_c66_inv1``     4.18   ``spare_c66_nand21``    3.59
``idle_timers[2]``     ``spare_c85_inv1``     6.45   ``spare_c85_nand20``    6.94
``idle_timers[14]``    ``spare_c85_inv0``     8.51   ``spare_c85_nand21``    8.61
``idle_timers[26]``    ``spare_c75_inv0``     6.29   ``spare_c75_nand21``    6.88
``idle_timers[38]``    ``spare_c75_inv1``     7.10   ``spare_c75_nand20``    8.56
``idle_timers[50]``    ``spare_c65_inv1``     9.10   ``spare_c65_nand20``    9.96
``idle_timers[62]``    ``spare_c65_inv0``     9.04   ``spare_c65_nand21``    9.04
====================== ====================== ====== ======================= ======

Each inverter's A and each NAND2's A and B left their cluster's tie nets;
the flip-flop's D left the next-value net for the NAND2's output, and the
NAND2's B took the nearest pin of the reset tree (0.3 to 6.2 um away). The
33 touched nets were routed again incrementally, with 0 router
violations. No repair ran.

The sign-off command's frozen check against the 2.1 DEF (base layers,
placement, ports, pins, pin order, outline, clock tree; no exception):
every item 0 changes; cells added 0, removed 0, resized 0, moved 0; nets
rerouted 33. The spare check, with the used list, passes: 14 spares used
(7 inverters, 7 NAND2), none still on its cluster's ties, and every site
still within 20 um of an unused spare of each type (worst 18.98 um, for the
inverters).

Slack at the D pins of the seven flip-flops, in ps (setup at SS, hold at
FF, extracted wires):

===================== =============== =============== ===============
Flip-flop             2.1             connected,      routed
                                      before route
===================== =============== =============== ===============
``settle[6]``         265.7 / 39.2    208.7 / 55.5    208.8 / 55.8
``idle_timers[2]``    299.8 / 52.7    240.2 / 71.2    240.8 / 71.0
``idle_timers[14]``   310.4 / 51.7    241.6 / 73.8    245.7 / 72.0
``idle_timers[26]``   311.4 / 52.2    247.9 / 72.0    244.2 / 73.7
``idle_timers[38]``   311.0 / 53.3    244.5 / 74.4    241.1 / 75.9
``idle_timers[50]``   317.2 / 51.9    247.9 / 67.7    251.6 / 67.5
``idle_timers[62]``   288.4 / 51.6    217.6 / 67.1    222.1 / 65.6
===================== =============== =============== ===============

Timing, 2.1.1 against 2.1
-------------------------

Sign-off slack in ps, 2.1 from run 27; func and mbist give the same
figures, as do shift and capture. TNS is 0 everywhere.

================= ============= ============= ==========
Mode, corner      2.1 (run 27)  2.1.1         change
================= ============= ============= ==========
func, SS setup    +17.7         +17.8         +0.05
func, SS hold     +32.1         +32.1         0
func, TT setup    +107.6        +106.8        -0.7
func, TT hold     +20.0         +20.0         0
func, FF setup    +153.5        +153.4        -0.06
func, FF hold     +12.4         +12.4         0
shift, SS setup   +4,106.8      +4,106.9      +0.04
shift, SS hold    +32.1         +32.1         0
shift, TT setup   +4,372.6      +4,369.3      -3.3
shift, TT hold    +20.0         +20.0         0
shift, FF setup   +4,514.3      +4,513.7      -0.6
shift, FF hold    +12.4         +12.4         0
================= ============= ============= ==========

By the path classes of run 22 on the final layouts (``closure-final``),
every class of 2.1.1 is within 0.2 ps of 2.1 at SS and FF; the design's
worst is +16.8 ps at SS and +12.4 ps at FF in both.

Other figures against 2.1: the same 54,854 placed cells and 7,813.5 um2,
wire 383,173 against 383,062 um, 500,942 against 500,844 vias, power
89.376 against 89.376 mW, IR 2.56 % in both, clock latency and skew equal
to 0.1 ps, DRC pass (52 of 260 windows) and LVS pass.

Function
--------

The sign-off command's bench check ran the design file of the patched copy
(the twelve runs of 2.0, ``reset`` with the reset-value checks at its end)
on the patched RTL, and gatesim ran it on the 2.1.1 final netlist: both
pass (16 of 16 and 24 of 24 items). Coverage is 100 % of lines and
99.609 % of branches, and mutants 29 of 30 over all modules and 18 of 20
in control logic, as in 2.0; the survivors are those of 2.0.

The CI run of commit 7a8049b (13.5 minutes on a loaded machine, 807 s)
ran the thirteen runs of the patched source at 1.0 and 1.25 ns; in
``reset_values`` at 1.0 ns the checks ``reset_value_read`` passed 35 times,
``settle_wait_from_reset`` 24 and ``idle_wait_from_reset`` 18. With the
2.0 RTL and model, ``reset`` and ``reset_values`` each fail with 63 errors,
all from the three reset-value checks.

The paired proof (DR-31)
------------------------

::

  2.0 synthesis against the 2.0 RTL, from reset:           EQUIVALENT (exit 0)
  patched synthesis against the patched RTL, from reset:   EQUIVALENT (exit 0)
  patched netlist, seven bits held in reset, against 2.0,
    register by register:                                  EQUIVALENT (exit 0)
  reset-values-proof: PASS every next state equals that of 2.0, the seven bits whenever reset is not asserted
  extra-bit copy (settle[5] changed too), seven bits held: INCONCLUSIVE (exit 2), settle[5] data differs
  the same copy with settle[5] held as well:               EQUIVALENT (exit 0)
  reset-values-proof-fault: the proof failed on u_registers.settle[5], as it must

Own checks on 2.1.1
-------------------

Every own check of 2.0 passed on the 2.1.1 database: macro paths (36 of
36 in func and in mbist, worst +170.5 ps out of ``g_weight[6]``), scan
shift (9,040 cells in 8 chains of 1,130, three loads and unloads each),
scan capture (18 of 18 macros), the four-state reset check (every control
output known in 400 cycles), SLVT 5.7 % (3,103 of 54,854), clock slew
(10,167 tree pins in each mode, worst 85.7, 57.1 and 51.7 ps at SS, TT and
FF), and the floorplan check of the routed DEF (562 of 562 pins as in
1.1.1, 0 of 2,040 M7 signal wires in a band, chains of 1,130).

Weaknesses
----------

* The failing side of the proof's fault ends INCONCLUSIVE, not with a
  counterexample: synthesis names the changed flip-flop by its reset value
  (``$_SDFFE_PP1P_``), so the checker finds ``settle[5]``'s data different
  with registers that no name pairs. It is not a pass, and the copy with
  that bit held passes, so the failure comes from the planted bit.
* The proof pairs two netlists, each proved equal to its RTL from reset;
  the RTL is not paired register by register with the RTL.
* The patched RTL synthesizes to 44,199 cells, 312 more than 2.0's 43,887,
  and this netlist is ``files.synth`` of ``pmc_1g-reset-values``: it is the
  reference of the sign-off command's ``equiv`` check alone, since the
  layout is 2.1's netlist with spares.
* Under Verilator's random start state the assertion ``a_cap_step`` of
  ``pmc_limiter`` was seen to fire before reset during the bench's
  development, on the 2.0 RTL; it was not investigated.

Not run
-------

The clean-checkout release of 2.1.1 (``make signoff`` of all three
configurations with ``--record``, ``make signoff-release``, ``make
handoff``) is a run of its own. DRC on the whole die (52 of 260 windows),
hold of the shift path in a timed simulation and an ATPG fault coverage
were not run, as for 2.0.
