Run 35: the four-state reset check at the signed-off periods, and the release bars of 2.3
========================================================================================

The four-state reset check on the final netlist (``tb/gate/pmc_reset_tb.sv``,
``make reset-check``) was weaker than the design review and the
requirements claimed for it: it ran ``clk`` at 1,250 ps, the period of the
1.x releases, against the 1,000 ps of the signed-off configuration; it
held ``rst_n`` and ``ring_rst_n`` for the same 24 ns, which is longer than
the minimum of ``ring_rst_n`` (16 ns at 1.0 GHz); and every acknowledge was
tied low, so no domain was gated through the reset and design review DR-2
was not driven by it. No failure was known. Commit a2fb51d changes the
check and its fault cases; the RTL, the constraints and the layout are those
of release 2.3 (commit ad101ab, run 34).

What the check does now
-----------------------

* The periods are parameters of the bench, read by
  ``scripts/reset_periods.py`` from the functional clocks of the sign-off
  configuration (``signoff/pmc_lp.toml`` and its includes): ``clk`` 1,000 ps
  and ``ring_clk`` 4,000 ps. A run without them fails at time 0.
* Each reset pin is low from time 0 for exactly its minimum at those
  periods (interface, Clocks and resets, Minimum reset lengths):
  ``rst_n`` for 24 ns, which holds 24 ``clk`` and 6 ``ring_clk`` rising
  edges, and ``ring_rst_n`` for 16 ns, 16 ``clk`` and 4 ``ring_clk`` edges.
  The bench counts the edges and fails a reset that is shorter than the
  minimum in either clock or longer in both.
* Domain 3 is power-gated through the power-on reset (``idle_clkstop_ack``,
  ``idle_flush_ack`` and ``idle_pgate_ack`` high) and domain 5 is at clock
  stop (``idle_clkstop_ack`` high); the other acknowledges are low. In each
  of the 400 ``clk`` cycles after ``rst_n`` is released, every control
  output must be known and every idle request equal to its acknowledge
  (interface, Idle handshakes, Reset).

Results
-------

On the final netlist of the release 2.3 layout (``6_final.v`` of the main
build, equal byte for byte to the one of the clean release build of
ad101ab), at commit a2fb51d:

.. code-block:: text

  reset_check: rst_n low for 24000 ps (24 clk, 6 ring_clk edges), ring_rst_n for 16000 ps (16 clk, 4 ring_clk edges), clk 1000 ps, ring_clk 4000 ps
  reset_check: PASS vf_valid known in all 400 cycles after release
  ...
  reset_check: PASS scan_out known in all 400 cycles after release
  reset_check: PASS idle_clkstop_req equal to its acknowledges in all 400 cycles after release
  reset_check: PASS idle_flush_req equal to its acknowledges in all 400 cycles after release
  reset_check: PASS idle_pgate_req equal to its acknowledges in all 400 cycles after release

The failing case ``tests/cases/ack_load_dropped`` ties, in a copy of the
same netlist, the input of the gate ``_080618_`` (AO332) that brings
``idle_pgate_ack[3]`` into the register behind ``idle_pgate_req[3]`` to
0, so that the power-on reset loads 0 into the request of the gated
domain. Every output stays known, which the check's unknown-value part
alone would have passed; the check fails on the comparison:

.. code-block:: text

  make_netlist.py: \g_idle[3].u_idle.request[2]$_DFFE_PP_ behind idle_pgate_req[3] loads 0 for idle_pgate_ack[3], _080618_/B3 tied to 1'b0
  reset_check: idle_pgate_req is 00000000 in cycle 1 after release, its acknowledges 00001000
  reset_check: FAIL idle_pgate_req differs from its acknowledges from cycle 1 after release
  reset-check-fault: the check failed on idle_pgate_req, as it must

The earlier fault case, ``reset_removed`` (the register behind
``bist_done`` without its reset), still fails on ``bist_done``. The bench's
own length check was seen to fail once on a scratch copy of the bench that
holds ``rst_n`` for 5 ``ring_clk`` cycles ("rst_n low for 20000 ps (20 clk,
5 ring_clk edges)", then "FAIL the resets are not of the minimum
length"), and a run without the periods fails with "FAIL clock periods 0
and 0 ps".

Sign-off of main with the changed check
---------------------------------------

On the main build (the layout of run 34, every stage unchanged), on 8
threads, at commit a2fb51d:

* ``make signoff NUM_CORES=8``: SIGNOFF PASS for ``pmc_lp``, 29 checks
  passed (not applicable: frozen, antenna, rebuilt, levels, faults), with
  the figures of run 34 unchanged (setup +33.8 ps, hold +12.5 ps, logic
  power 7.61 mW); every own check
  with the changed reset check, the floorplan check, the spare check and
  the gating proof passed, and each deliberate fault failed as it must;
* ``make signoff-release NUM_CORES=8``, beside it: SIGNOFF PASS for
  ``pmc_lp`` at the release bars, 29 passed, in 54 minutes. The mutants at
  the release count the design bench alone: 28 of 30 in the draw of all
  logic (survivors 5, in the limiter's table write data, and 20, the
  estimator's ``weights_off`` in its weight read enable) and 18 of 20 in
  the control draw (survivors 101 and 113, each in a reset term of a clock
  gate's enable), both above the release bar. With the cases bench every
  one of them is caught, as in run 34.

Failed, skipped or open
-----------------------

* The check judges one reset from time 0, with both pins falling
  together; ``rst_n`` alone and the other offsets are left to the RTL
  bench's ``reset`` run, which does not simulate the netlist.
* The check runs without delays (``-nospecify``), so it shows that every
  register the outputs depend on is reset or loaded, not that the reset
  arrives in time; that is the timing sign-off's.
* Only the acknowledge levels of a gated domain and of a stopped one are
  driven; a domain at flush depth alone is not.
