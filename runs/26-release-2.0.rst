Release 2.0 from a clean checkout
=================================

Release 2.0 is commit 9b1d1e5. We cloned it into an empty folder with an
empty build folder and the sign-off command's lock beside the clone, and
ran on 8 threads::

  make release-1.1.1                                        # 1.1.1 from eced38b, on 4 threads, beside
  make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
  make signoff-release NUM_CORES=8 SIGNOFF_CORES=8
  make handoff NUM_CORES=8

The hand-off ran once the record run's flow had written the final
database, while that run was still signing it off; both only read it. The
record run took 25 minutes with its own checks, the release run
18 minutes, the hand-off 66 seconds and the 1.1.1 build 11 minutes.

Verdicts
--------

::

  make signoff (--record):  SIGNOFF PASS pmc_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  make signoff-release:     SIGNOFF PASS pmc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed

The record run wrote the same 16 figures of ``pmc_1g`` to
``runs/signoff.csv`` as run 25, which commit 9a0c526 holds. Nothing is
pending (no ``signoff/pending`` or ``tb/pending``). Every own check passed
again (126 PASS lines: macro paths, scan shift and capture, reset check,
SLVT share, clock slew), and so did the floorplan check on the routed DEF.

The build repeats run 25 exactly: the final DEF, the synthesized netlist
and every hand-off file but the GDS are byte for byte those of run 25, and
the GDS holds the same layout (a comparison in KLayout finds no
difference; only its date records differ).

Hand-off checks
---------------

=========================== ===============================================
Check                       Result
=========================== ===============================================
Ports of the abstract and   pass, 560 ports, 560 signal pins and 2
the three views             supply pins in the LEF, 560 pins in each
                            view; fails on a removed pin
MBIST description           7,685 cycles as the bench prints; the
                            generator fails on a missing memory, the check
                            on a wrong total
Abstract, M7 bands          M1 to M6 over the die, M7 less 21 openings;
                            fails with M7 closed
Abstract against 1.1.1      equal in 562 pins, 28 obstruction shapes and
                            21 M7 openings (1.1.1 rebuilt from eced38b
                            in ``build/release-1.1.1``); fails on
                            ``vf_valid[5]`` moved by 0.192 um alone
Parasitics of the netlist   every loaded net annotated; with the 1.1.1
                            SPEF it fails on 2.0 nets that SPEF lacks
Chip-level trial            688 of 688 nets routed, 0 violations, 128 of
                            128 fabric nets through 21 of 21 bands; with
                            M7 closed the global route fails
Views against the layout    every judged port within 5 ps at 3 corners,
                            worst 4.0 ps (``scan_in[1]``, fast); the fast
                            view against the slow layout fails
=========================== ===============================================

Against release 1.1.1
---------------------

``runs/25-signoff-1g.rst`` holds the table of every target against
run 20; this run repeats its figures. In short: setup at SS +17.9 ps
against +36.0 ps at 800 MHz, hold at FF +12.4 against +9.2 ps, SLVT 5.8
against 2.4 %, IR 2.56 against 2.07 %, 43,887 against 43,347 synthesized
cells, the same outline, pins, bands, MBIST cycles and bench figures.

Not run
-------

DRC on the whole die (52 of 260 windows), hold of the shift path in a
timed simulation, an ATPG fault coverage, chip-level timing with the views
beyond the comparison, and the kit's DRC deck on the trial top.
