Reset values of release 2.1.1
=============================

Release 2.1.1 corrects two reset values on the 2.1 layout by a metal-only
change. At 1.0 GHz a 2.0 part resets SETTLE to 256 cycles, so until
firmware writes it a higher ratio goes out 256 ns after the regulator
accepts a code, where release 1.1.1 at 800 MHz waited 320 ns. The six idle
waits likewise give 16 ns where 1.1.1 gave 20 ns. Release 2.1.1 resets
SETTLE to 0x0140 (320) and T_CLKSTOP_IN to T_CLKSTOP_OUT to 20, so that
the reset values keep the times of 1.1.1. Every other register, field and
port behaves as in 2.0, cycle for cycle.

Exactly seven register bits of the register file change their reset value,
each from 0 to 1:

=========================== ============ ==================
Register bit                2.0 reset    2.1.1 reset
=========================== ============ ==================
``settle[6]``               0x0100       0x0140
``idle_timers[i][2]``, i =  16           20
0 to 5 (T_CLKSTOP_IN to
T_CLKSTOP_OUT)
=========================== ============ ==================

``rtl/``, ``tb/`` and ``design.json`` stay the 2.0 sources. The change is
held as patches, which make applies to copies under
``build/reset-values/src``. The design file names the copies by that path,
so the folder is fixed and cannot be moved by a make variable.

Files
-----

==================== =========================================================
File                 Use
==================== =========================================================
``rtl.patch``        the two reset assignments in ``rtl/pmc_registers.sv``
``model.patch``      the reset values of the reference model
``bench.patch``      the reset value checks, as the run ``reset_values`` and
                     at the end of the run ``reset``, and the bench's reset
                     value of SETTLE, taken from the model
``design.json``      the design file of the patched copy, with the twelve runs
                     of 2.0
``bench_args.py``    the simulator's arguments file of each bench run
``mask_bits.py``     a copy of a netlist whose named bits load their 2.0 value
                     in reset, for the paired proof
``reset_values.mk``  the make targets below
``metal.tcl``        the metal-only change on the 2.1 database: the seven
                     flip-flops and the reset nets found by query, the
                     nearest unused spare inverter and NAND2 of each, their
                     tie connections moved, and an incremental global and
                     detailed route of the touched nets
``metal.mk``         ``reset-values-layout`` (the base check of 2.1 first,
                     then the change, the GDS and the DEF) and the 2.1.1
                     hand-off additions
==================== =========================================================

The sign-off configuration is ``signoff/pmc_1g-reset-values.toml``. Sign-off
takes at most twelve runs from a design file, and the design file already
holds the twelve of 2.0. The run ``reset`` therefore goes on with the reset
value checks once the 2.0 reset test is done, so that sign-off's bench
check, the gate-level runs and a release all include them. ``reset_values``
stays a run of its own for the fault target and for debugging, and
``make reset-values-bench`` runs all thirteen.

The run ``reset_values``
------------------------

The run reads SETTLE and the six waits after a power-on reset from random
idle depths, after ``rst_n`` alone, after ``ring_rst_n`` alone and after
both resets, each in mid-traffic with random values written into the
registers before. ``ring_rst_n`` alone must leave the written values, the
other resets the values of 2.1.1. After each reset of the main domain it
times, before SETTLE or a wait is written:

* the first settle wait of every domain, from the edge at which the
  regulator accepts the command to the edge at which the higher ratio goes
  out: SETTLE plus one edge, 321. The timer loads at the accepting edge,
  reaches 0 SETTLE edges later, and the ratio decided in the cycle after
  leaves at the next edge;
* each of the six idle waits, from the edge that first samples an
  acknowledge to the request change that follows its wait: the wait plus
  two edges, 22, because the acknowledges are registered before use.

The last pair of an entry or an exit has no request after its wait, so the
run holds that acknowledge until the opposite command has landed, and the
turn comes at the end of the wait.

In the run ``reset`` the same section follows the 2.0 reset test. Both
resets are asserted and released first, and while they are asserted the
acknowledges of every domain are moved to the random depths. A power-on
reset loads the requests from the acknowledges, so the section starts as
it would after power-on, and its first reads and timings are reported as
"after both resets at the start of the section".

With the 2.0 RTL and the 2.0 model both runs fail on all three checks
(``reset_value_read``, ``settle_wait_from_reset`` and
``idle_wait_from_reset``) and on nothing else: the registers read 256 and
16, the ratio goes out after 257 edges and each request after 18, and every
error of the run comes from these checks. The 2.0 model is used because the
2.1.1 model would also fail the bench's register reads and idle timing in
the 2.0 part of ``reset``.

The paired proof (DR-31)
------------------------

The equivalence checker pairs registers by name between two synthesized
netlists, but not between a netlist and the RTL, whose reference names no
register. The proof therefore runs in three steps:

1. The 2.0 RTL and the patched RTL are each synthesized with the flow's
   script and proved equal to their own netlist from reset, as the flow
   proves its netlist.
2. In a copy of the patched netlist the data input of each of the seven
   flip-flops is ANDed with the register file's reset (low while asserted),
   so that those bits load 0, their 2.0 value, in reset.
3. That copy is proved equal to the 2.0 netlist register by register:
   every register's next state, the seven bits included, is that of 2.0 in
   every state, and the seven bits can differ only while reset is asserted.

Without step 2 the same comparison finds exactly the seven bits different.
The fault case ``tests/cases/reset_values_extra_bit`` changes bit 5 of
SETTLE as well. Its proof must fail, and pass once that bit is held in
reset too, so that the failure is shown to come from the planted bit.

Running
-------

=================================== ===========================================
Target                              What it does
=================================== ===========================================
``make reset-values-src``           patched copies in ``build/reset-values/src``
``make reset-values-bench``         the twelve runs of the design file and
                                    ``reset_values`` in the four-state
                                    simulator, at ``BENCH_PERIOD_NS``
``make reset-values-bench-fault``   ``reset`` and ``reset_values`` on the 2.0
                                    RTL and model, which must fail on the
                                    three reset value checks alone
``make reset-values-proof``         the paired proof above
``make reset-values-proof-fault``   the proof on the extra-bit copy
``make reset-values-ci``            all of these, the bench also at 1.25 ns
=================================== ===========================================

The sign-off function checks of the patched copy are::

    make reset-values-src
    signoff run signoff/pmc_1g-reset-values.toml --only lock,design,bench,coverage,mutants
