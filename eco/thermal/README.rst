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

The ring cannot place a write on a chosen cycle, so ``thermal_reset``
sweeps the cycle it sends from and, where no cycle lands on the update edge,
shifts the ring's phase with a longer ``rst_n`` pulse and tries again. It
fails rather than passes if no try lands on the edge.

Both runs fail on the 1.0 RTL (both addresses answer ERROR), and each
catches a limiter whose hot flag never steps the cap down and one whose
flags follow the temperature in every cycle instead of only at the update.
Not covered: a CONTROL write landing on the update edge, a THERM_LIMIT
write cut by ``rst_n``, both resets together with a flag set, flags during
BIST, and a hot domain during a table swap. While the package is over its
limit a hot flag changes nothing, so the flags are not observable there.
