Run 36: the memory handover after a main reset with ``bist_mode`` held at 1
===========================================================================

The interface (section Memory BIST, table "Edges of a change of
``bist_mode``", row "handover ``H``") gave the handover after a main reset
with ``bist_mode`` held at 1 as ``R + 56``, and the integration notes
(section Memory BIST, table "Changes during a run", row "``rst_n`` low") as
56 cycles after the release. The RTL of release 2.3 hands the memories over
at ``R + 10``. The design follows the table's general rule; the figure was
wrong. This run measures the edge and corrects the two rows. The RTL, the
netlist, the layout and the hand-off views are those of release 2.3
(commit ad101ab, run 34).

Cause
-----

``R`` is the first ``clk`` edge that samples ``rst_n`` high (interface,
Clocks and resets, Cycle numbering after a main reset). The reset sets the
limiter's table read-ahead busy in its fill form (``fetch_busy`` and
``fetch_fill`` in ``rtl/pmc_limiter.sv``): six reads of the active table,
points 31, 0 and 1 of each half, one per cycle from the edge at which the
logic leaves reset (``R + 2``), each returning two cycles after issue; the
limiter is busy until edge ``R + 9``. Nothing else is in flight: the
``bist_mode`` synchronizer has no reset, so its copy stays 1 and interval 0
reads no weights at its boundary edge ``R + 2``, ring memory accesses are
refused, and no update or telemetry write is pending after a reset. By the general rule ("the first edge from
``e1 + 2`` on at which no functional access is in flight") the handover
is therefore ``R + 10``, whatever the ``clk`` period and whichever reset
pins were low.

Measurement
-----------

An RTL simulation in the four-state simulator, from a copy of the cases
bench driven at the pins (``tb/pmc_cases_tb.sv``, with one added task),
``ring_clk`` 4 ns, ``clk`` 1.0 ns and 1.25 ns. ``bist_mode`` is 1 from
200 cycles before the first reset on and stays 1. For each ``k`` from 6 to
14, ``rst_n`` is held low 25 ``clk`` cycles (at least the minimum of 24 ns),
alone and together with ``ring_rst_n``, with no ring traffic around the
reset; ``bist_start`` is 0 through the reset and rises so that its first
sample at 1 is at ``R + k``, stays 1 for three cycles and falls. BIST_RESULT
is read over the ring 40 cycles later, and the edge at which the BIST
controller's ``memory_held`` rises is recorded. Between cases the run is
left to finish (8,000 cycles).

.. code-block:: text

  clk 1.0 ns and 1.25 ns, rst_n alone and rst_n with ring_rst_n (4 x 9 cases)
  k 6 to 9:   held at R+10, BIST_RESULT 00000000   no run started
  k 10 to 14: held at R+10, BIST_RESULT 80000000   a run under way
  BENCH PASS

So a start first sampled at ``R + 10`` or later starts a run and one
sampled earlier starts none, as the corrected rows state.

Documents changed
-----------------

* Interface, Memory BIST, row "handover ``H``": ``H`` is ``R + 10`` with
  ``bist_mode`` at 1 through a main reset, with its cause.
* Integration notes, Memory BIST, Changes during a run, row "``rst_n``
  low": the memories are handed to BIST again 10 cycles after the release.
  The advice that ``bist_start`` rises at least 64 cycles after ``rst_n``
  stays.
* Specification, section Release 2.3: only what 2.3 changes, each with the
  section that states the rule; the account of the faults of 2.2.1 stays
  in run 34. The fact that both the BIST and the functional paths into the
  macros are timed in func and mbist moves to section Memories and BIST.

Sign-off
--------

On the main build at commit 4101e41, ``make signoff NUM_CORES=8`` gave
SIGNOFF PASS ``pmc_lp`` (29 passed) with the figures of run 35 unchanged
(setup +33.8 ps, hold +12.5 ps, ``logic_power_mw`` 7.61), every own check
passing and each deliberate fault failing as it must. ``.ci/run`` passed
on a clean clone of 4101e41 with an empty HOME in 1,407 s.

Not done
--------

The task added to the copy of the cases bench is not part of the
repository, and no committed bench run checks the handover edge after a
main reset: the cases run ``+test=bist_handover`` judges the handover after
a rise of ``bist_mode`` only. The figure rests on this run and on the
reading of the RTL above.
