Routing, ECO and sign-off
=========================

From the global route of run 10 the detailed router ended with no
violation in about 10 s on 8 threads. Fill first went in after routing,
as the stock flow does, with decap cells among the fillers. Decap cells
carry M1 metal that the router has not seen, so the plain fillers alone
were tried next, which took 271,000 instances of one and two sites. Fill
now goes in before detailed routing (``flow/route_fill.tcl``), decaps
included, and the router keeps clear of it: 61,000 fill instances, and
still no violation.

The first quick sign-off (slack and electrical) of the routed layout
failed on one path::

  fail output_hold/shift/FF: -0.065036 ns (at least 0), u_ring_bridge.held_wdata[25]$_DFFE_PP_/QN to scan_out[7]

In shift both clocks run in phase, and the ring_clk tree (63 ps at the
fast corner) launches the last bit of chain 7 well before the mean clk
arrival (181 ps) that the scan_out delay counts from. The flow times the
merged view, where that path has no hold check, so the flow never saw it.
The ECO stage (``flow/eco.tcl``) now reads the routed database with the
shift constraints and extracted wires, repairs hold with only the new
cells free to move, routes the new and split nets again and fills the
rows anew.

The full sign-off of that layout then showed three more faults of ours:

* ``slack``: output_setup/func/SS -22.3 ps on the same path. Hold repair
  in shift had stacked 516 ps of delay cells on it, within shift's setup
  but past the bound that func and mbist set on it (one clk period less
  the output delay). The ECO now carries that bound over into the shift
  constraints, so repair stops within it.
* ``crossings``: chain 7 left through scan_out on a held word of the ring
  bridge, which the crossing list declares as qualified data, so the
  entry for the chain's way out never applied. The ring_clk part of the
  chain now ends on a ring node register (``PMC_SCAN_RING_END``).
* ``clocks``: the slew of the leaves that carried memories (run 9).

.. list-table::
   :header-rows: 1

   * - Figure
     - First full sign-off
     - Second full sign-off
   * - Setup slack, func SS (ps)
     - -22.3 (scan_out[7])
     - +107.0
   * - Setup slack, shift SS (ps)
     - 
     - +915.2
   * - Hold slack, FF (ps)
     - +14.8
     - +15.4
   * - Clock slew at TT, worst (ps)
     - 140.9
     - 25.6
   * - Clock skew, port skew (ps)
     - 
     - 18.1, 7.1
   * - ECO hold cells in shift
     - 1,416
     - 1,408
   * - Placed cells, area (um2)
     - 53,428, 7,619
     - 51,657, 7,512
   * - Router violations, drc, lvs
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, power
     - not run (workload failed)
     - 2.07 %, 72.5 mW

The second run (``make signoff``, 26 minutes with ``-j 6``) passed every
layout and timing check: placement, macros, grid, routing, drc, lvs,
electrical, parasitics, corners, slack, clocks, sdc, constrained,
exceptions, equiv, rtl, gatesim, power and ir. Its verdict is still
SIGNOFF FAIL on checks outside the layout:

* structure: the lockup latch ``scan_lockup_latch`` is to be listed under
  ``[[allow]]`` with what = "latch";
* crossings: the pending row of the reset bypass covers nothing and is to
  be removed;
* coverage (branches 89.5 % of 90), mutants (60 % and 50 %) and goals
  (no figure bench_mbist_cycles) belong to the bench;
* record: ``runs/signoff.csv`` needs a row from a run with ``--record``.

In the first run the bench, the gate-level simulations, coverage,
mutants, power and ir stopped on the workload test, which failed on the
RTL of that day too.
Not run: a simulation of the chains in shift. The floorplan check traces
all eight chains, from scan_in through the hold buffers to scan_out, in
the routed DEF (``make check-routed``).
