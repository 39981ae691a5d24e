First sign-off from a clean checkout
====================================

``make signoff NUM_CORES=8 SIGNOFF_CORES=4`` in a fresh clone of commit
ad11528 rebuilt the block from RTL to GDS and ran the complete sign-off
(34 minutes) and the own checks. The layout came out byte for byte as in
run 11.

Verdict::

  SIGNOFF FAIL pmc (not signed off): 23 passed; failed: bench, coverage,
  mutants, gatesim, record; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults

* bench, gatesim: the runs backpressure and reset failed on two points
  that the specification had just settled (commands while LIMIT_EN is 0,
  the command buses in reset); coverage and mutants stop when a run fails.
* record: no row in ``runs/signoff.csv`` yet.
* lock: the clone had no locked limits beside it, so nothing was compared.

The own checks passed but one::

  reset_check: FAIL scan_out unknown from cycle 1 after release

Chain 7 ended on a ring node data register without a reset, so scan_out[7]
stayed unknown after reset in functional mode. The chain now ends on the
node's input valid register, which reset clears; the check then passed on
all eleven outputs, and a quick sign-off of slack, electrical, crossings,
structure and clocks on that layout passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
   * - Setup slack, func SS (ps)
     - +107.0
   * - Hold slack, FF (ps)
     - +15.4
   * - Clock skew, port skew, latency (ps)
     - 18.1, 7.1, 309
   * - Cells after synthesis, placed
     - 43,066, 51,657
   * - IR drop, power
     - 2.07 %, 72.5 mW
   * - DRC, LVS, router violations
     - pass, pass, 0
