Thermal throttle ECO (release 1.1)
==================================

Release 1.1 adds the thermal throttle (THERM_LIMIT, THERM_HOT and a hot
flag for each domain) to the signed-off release 1.0 layout. The 1.0 RTL,
testbench, constraints and flow scripts are not edited: the change lives in
this folder as patches and a script on the 1.0 final database. The
specification describes the function (section Thermal throttle) and the
steps of the ECO (section Release 1.1 as an ECO); this page is the map of
the files.

Files
-----

===================== ==========================================================
File                  Use
===================== ==========================================================
``rtl.patch``         THERM_LIMIT and THERM_HOT in the register file, the hot
                      flags and their step rule in the limiter, the wiring in
                      ``pmc``
``bench.patch``       the rule in the reference model, the runs ``thermal`` and
                      ``thermal_reset``, and the two addresses mapped in the
                      ``ring`` run
``make_source.py``    copies ``rtl/``, ``tb/`` and ``design.json`` to
                      ``build/eco/thermal/src`` and applies both patches exactly
``cones.py``          the patch: changed registers, the cones to copy from the
                      patched synthesis, the tap buffers, the edit list
``eco.tcl``           the ECO script on the 1.0 final database
``frozen_table.py``   writes the ``[frozen]`` table of ``pmc-thermal`` from the
                      script's record
``check_clocks.py``   every register's clock source in the ECO against the
                      patched synthesis (``make eco-clock-check``)
``thermal.mk``        the make rules; ``checks.mk``, ``own.mk`` and
                      ``handoff.mk`` hold the checks and hand-off of 1.1
===================== ==========================================================

Building
--------

``make thermal`` builds release 1.0 first (it is the start), then the
patched copy, its synthesis, the patch, the ECO layout and its finish, all
under ``build/eco/thermal``, which has the same layout as ``build/pmc``.
``make signoff`` runs ``pmc-thermal`` and the own checks on that tree after
those of 1.0, and ``make handoff`` writes the views of both releases, those
of 1.1 into ``build/eco/thermal/handoff``.

The bench runs of 1.1
---------------------

The bench of the patched copy holds the ten runs of 1.0 and two more.
Only ``ring`` changes: it used to expect 0x000E and 0x0062 to be refused,
and now reads and writes them like the other registers (a write of
THERM_HOT is still refused).

================= ============================================================
Run               What it checks
================= ============================================================
``thermal``       reset value and writable bits of THERM_LIMIT, THERM_HOT
                  read only; hysteresis with RELEASE 400 and TRIP 600 over
                  readings 700, 500, 401, 400, 600, 601 and 100; a domain
                  turning hot with no ring access for five updates, its cap
                  then exactly five points lower; no hysteresis with RELEASE
                  at and above TRIP; a hot domain below its request; TRIP 0
                  and TRIP 1023; flags held while LIMIT_EN is 0; a reading
                  that crosses a threshold between two updates is never seen
``thermal_reset`` ``ring_rst_n`` alone keeps flags and THERM_LIMIT; ``rst_n``
                  alone in mid-traffic with a flag set; the first accesses
                  after it read THERM_HOT 0 and THERM_LIMIT 0x03FF03FF; a
                  THERM_LIMIT write landing on the update edge is seen only
                  by the next update, one sent a cycle earlier by this one
================= ============================================================

The ring cannot place a write on a chosen cycle, so ``thermal_reset`` places
each access by the clk edge that takes its request, which the bench knows
ahead from its clock schedule. It first measures, over all 64 cycles of an
interval, the cycle from which a write lands on the update edge, then writes
in the three cycles before it, in it and in the two after. It fails rather
than passes if no cycle lands on the edge. Two more ``rst_n`` pulses each
find THERM_HOT clear, after which the limiter is armed again with domain 5
hot for 12 intervals and the regulator accepting half the cycles, and
THERM_HOT is read back.

Both runs fail on the 1.0 RTL (both addresses answer ERROR), and each
catches a limiter whose hot flag never steps the cap down and one whose
flags follow the temperature in every cycle instead of only at the update.
While the package is over its limit a hot flag changes nothing, so the
flags are not observable there.

Interactions
~~~~~~~~~~~~

From release 1.1.1 the two runs also check the five interactions that the
interface document states (section Thermal throttle), each in a section of
its own. The RTL is that of release 1.1, unchanged.

.. list-table::
   :header-rows: 1

   * - Section
     - Run
     - What it checks
   * - ``therm_control_on_update``
     - ``thermal_reset``
     - CONTROL written from the cycle found to land on the update edge,
       after a TELEMETRY_PTR read from that cycle shows that update's
       address. Cleared there, LIMIT_EN still lets the update set a flag,
       but no cap steps, the averages clear and no command goes out; set
       there, that update changes no flag or cap and the next one does
       both
   * - ``therm_write_cut``
     - ``thermal_reset``
     - a THERM_LIMIT write with a lower TRIP cut by ``rst_n`` at each of
       16 cycles, from before the register takes it to after; each time
       RESULT answers EMPTY, THERM_LIMIT reads 0x03FF03FF and stays
       there, and no flag sets until a lower TRIP is written again
   * - ``therm_power_on_reset``
     - ``thermal_reset``
     - both resets at their minimum length with a flag set clear the
       flags, THERM_LIMIT and the caps; the first update holds every cap
       at 0 and each first command goes to point 0; the flag returns at
       the first update after THERM_LIMIT is written
   * - ``therm_bist_hold``
     - ``thermal``
     - ``bist_mode`` raised in the cycle that ends an update, which still
       sets a flag but steps no cap; then a BIST run while temperatures,
       THERM_LIMIT and CONTROL change and THERM_HOT is read over the ring
       (a weight read answers ERROR); no flag moves until LIMIT_EN is
       written after the run and the tables are reloaded, and that update
       takes the flags from its own temperatures
   * - ``therm_swap_hot``
     - ``thermal``
     - table B with every code 3 and every ratio 2 above table A; a
       domain already hot and one turning hot in the swap interval both
       step down with table A's entry there and with table B's in the
       next, checked on ``vf_index``, ``vf_ratio`` and the accepted
       regulator code as well as in the model

The model steps on one LIMIT_EN value per update, so it gets a flag that
says when LIMIT_EN falls on the update edge itself: the update then sets
the flags and stops, as the interface document states. Each section was
seen to fail on a hand-made mutant of the RTL: flags updated with
LIMIT_EN ignored (sections 1 and 4), flags updated a cycle late (1 and 4),
THERM_LIMIT or the flags not reset by ``rst_n`` (2 and 3), ``bist_mode``
no longer clearing LIMIT_EN (4), and the hot step held or the new table
used in the swap interval (5). Every run passes with seeds 2, 3 and 7 as
well. The twelve runs take about 10 s of simulation together, within the
40 s allowed.
