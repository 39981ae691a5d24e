CI flow from an empty build
===========================

With the build folder of the main run removed, ``make ci-flow`` took 62 s
on 4 threads and ``make equivalence`` 17 s. A second ``make ci-flow`` with
every source touched but unchanged reran nothing::

  synth: inputs unchanged, kept
  ...
  placed_def: inputs unchanged, kept
  check_floorplan: pass, /work/main/build/pmc/placed.def

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - synthesis
     - 6
   * - netlist into the database
     - 2
   * - outline and scan swap
     - 6
   * - macros, taps, power grid
     - 6
   * - placement without pins, pins
     - 4
   * - global placement
     - 9
   * - repair and detailed placement
     - 10
   * - reports and CI checks
     - 6
   * - floorplan checks on the DEF
     - 13

The RTL of this run has 39,834 cells and 8,426 flip-flops, all swapped to
scan flip-flops. The outline is 189.00 x 125.82 um with a north band of
29.8 um and an east region of 47.1 um; utilization at the first placement
is 52.2%, SLVT 2.2% of the logic cells. Setup at the slow corner with ideal
clocks::

  worst slack max 15.1
  tns max 0.0
  u_limiter.pkg_accum[93]$_SDFFE_PP0P_/D               1196.1 1181.0  15.1 (MET)
  u_estimator.g_lane[3].u_lane.m2_product[24]$_DFF_P_/D  1191.1 1158.8  32.4 (MET)

Paths into the macros keep 501 ps and paths out of them more. The early
sign-off run on the placed DEF of run 2 gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed.

Each fault class of the CI checks was seen to fail once: a constraint on a
missing pin (synthesis stops on it, and the netlist stage would too), an
output without a delay (129 unconstrained endpoints), and a database with
a weight macro unfixed, off its tracks, overlapping its neighbour and with
a supply pin taken off VDD (four faults).
