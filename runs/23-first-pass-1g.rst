First full pass at 1.0 GHz, and the pins of 1.1.1
=================================================

With the thermal patches merged into ``rtl/``, ``tb/`` and ``design.json``
(commit 4e6d300), main builds the 1.1.1 function from plain source with
``clk`` at 1.0 ns. We took it through every stage to GDS with the 1.x
floorplan and flow settings unchanged, on 8 threads, in a scratch build,
and ran the whole of ``signoff/pmc_1g.toml`` on it::

  make final NUM_CORES=8 WORK=build/x-base
  signoff run <copy of pmc_1g.toml naming build/x-base> -j 8

The flow took 2 minutes 14 seconds from synthesis to the final DEF and the
sign-off run 20 minutes. Up to global route the layout equals the trial of
run 22 (the same worst path, +8.8 ps into ``g_idle[3].u_idle.request[2]``).

Sign-off of the first pass
--------------------------

Every check passed but ``record``, which found no row for ``pmc_1g`` in
``runs/signoff.csv`` yet::

  PASS  slack        72 of 72 items passed
  PASS  clocks       32 of 32 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD 2.48 % (at most 3), drop/VSS 2.5603 % (at most 3), at g_table[1]
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  ERROR record       runs/signoff.csv has no row for pmc_1g

============================== =================== ===================
Figure                         func and mbist      shift and capture
============================== =================== ===================
Setup at SS                    +36.6 ps            +3,981.7 ps
Setup at TT                    +121.7 ps           +4,286.5 ps
Hold at FF                     +15.7 ps            +15.7 ps
Hold at TT / SS                +27.1 / +45.6 ps    +27.1 / +45.6 ps
============================== =================== ===================

The worst setup path was ``evt_count[207]`` into
``g_counters[6].u_counters.evt_q[15]`` through three hold buffers. Cells:
43,837 after synthesis, 53,066 logic cells placed and routed
(RVT 87.9 %, LVT 8.0 %, SLVT 4.0 %). Utilization was 52.7 % at the first
placement. IR was 2.56 % on VSS and 2.48 % on VDD at the sign-off
command's workload power with the 2.0 macro power, 0.44 point under the
limit, so the grid below M7 stays as it is.

The pins were not those of 1.1.1
--------------------------------

The floorplan check now compares the die, every pin and the M7 bands with
a reference written from the 1.1.1 final DEF and abstract that commit
eced38b builds (``flow/reference/pmc-1.1.1.txt``, ``make reference-check``).
On this pass it failed::

  check_floorplan: pins: 264 of 562 as in the reference
  check_floorplan: 298 faults

Every moved pin stayed on its edge, layer and size, but 298 of 560 signal
pins sat 0.096 to 106.9 um from their 1.1.1 place (115 of ``evt_count``,
64 of ``vf_ratio``, 40 of ``vf_index``, and ring and scan pins). The pin
placer sets pins within their edge regions against a first placement,
and the thermal logic moves that placement, so the 1.x pin constraints
alone do not give 1.1.1's pins. The trial of run 22 had the same pins
and was no drop-in either. ``flow/pins.tcl`` now places and fixes every
signal pin at its 1.1.1 centre, layer and size from the reference
(commit be2b88c)::

  Pins: 560 signal pins placed as in the reference
  check_floorplan: pins: 562 of 562 as in the reference
  check_floorplan: pass

With the pins of 1.1.1 and the 1.x settings (``build/x-pins``), the slack,
electrical and clock checks of sign-off pass with setup +15.0 ps at SS
and hold +17.0 ps at FF in func and mbist. The worst path is again a
north input into a counter, ``evt_count[15]`` into
``g_counters[0].u_counters.evt_q[15]``, with four hold buffers on it. At
global route the worst class is lane product at +15.4 ps.

Not run
-------

The record check needs a row of ``pmc_1g``, written by the first run with
``--record`` (run 25). On the layout with the 1.1.1 pins only the slack,
electrical and clock checks were run; run 25 runs every check.
