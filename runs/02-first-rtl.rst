First RTL through placement
===========================

The RTL synthesized with LANES 4 to 40,526 cells (8,400 flip-flops, 13
clock gates), 5,713 um2 of logic beside 5,794 um2 of macros. With the
flip-flops counted at their scan size (6,325 um2) the outline comes out at
189.4 x 126.4 um, which holds the plan: 35.72 um slices, a north band of
30.4 um and an east region of 47.5 um. Utilization at the first placement
is 52.1%. Run on 4 threads, from netlist to placed DEF, in about 35 s.

.. list-table::
   :header-rows: 1

   * - Cells
     - After synthesis
     - After placement
   * - Logic cells
     - 40,526
     - 43,902
   * - RVT / LVT / SLVT
     - 96.8 / 2.4 / 0.8 %
     - 94.5 / 4.2 / 1.3 %
   * - Flip-flops
     - 8,400 plain
     - 8,400 scan
   * - Buffers
     - 50
     - 1,426
   * - Taps and end caps
     - 
     - 4,258

Timing at the slow corner with ideal clocks, from ``checks/timing_placed.txt``::

  worst slack max -9.8
  tns max -11.6
  u_estimator.g_lane[3].u_lane.m2_product[24]$_DFF_P_/D  1191.1 1200.9  -9.8 (VIOLATED)
  u_estimator.g_lane[3].u_lane.m2_product[23]$_DFF_P_/D  1181.3 1183.1  -1.8 (VIOLATED)
  u_limiter.pkg_sample[31]$_DFFE_PP_/D                    1179.9 1167.8  12.0 (MET)

The two failing endpoints are the final addition of a lane (stage M2),
which the synthesis built as a ripple chain of full adder cells with an
inverter behind each. The paths
into the macros have 410 ps and those out of them 493 ps, well above the
60 ps that the specification asks for.

The CI check first failed on 80 thermal and 4 reset synchronizer inputs,
which ``check_setup`` lists as unconstrained although their
``set_max_delay`` times them. Such an endpoint has a finite slack, so the
check now passes it and counts it in its summary::

  CI checks: 16800 scan inputs wait for stitching, 84 endpoints are timed by delay limits alone
  CI checks: 0 faults

Not checked: hold, routing, IR drop. The scan chains are not stitched yet.
