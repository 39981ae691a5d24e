Release 2.1 from a clean checkout: spare cells on the 2.0 layout
================================================================

Release 2.1 is commit db3717a. We cloned it into an empty folder with an
empty build folder and the sign-off command's lock beside the clone, and
ran on 8 threads::

  make release-1.1.1                                        # 1.1.1 from eced38b, on 4 threads, beside
  make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
  make signoff-release NUM_CORES=8 SIGNOFF_CORES=8
  make handoff NUM_CORES=8
  make spares-picture NUM_CORES=8

``make signoff`` built 2.0 from RTL, added the spares (``make spares``),
signed off ``pmc_1g`` and then ``pmc_1g-spares``, and ran the own checks on
both databases, the spare check, the base check and their faults. It took
52 minutes (from 22:40 to 23:32), on a machine that also ran a CI run and
the first sign-off of 2.1.1 (run 28). The release run took 44 minutes, the
hand-off 2 minutes and the 1.1.1 build 11 minutes, beside the record run.

Verdicts
--------

::

  make signoff (--record):
    SIGNOFF PASS pmc_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pmc_1g-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff-release:
    SIGNOFF PASS pmc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmc_1g-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed      (in each)

The record run wrote the same 16 figures of ``pmc_1g`` as runs 25 and 26,
and 16 new ones of ``pmc_1g-spares``, which commit 27c5cc2 holds. Nothing
is pending (no ``signoff/pending`` or ``tb/pending``).

The ECO
-------

``make spares`` ran ``eco/spares/spares.tcl`` on a copy of the routed 2.0
database after its ECO stage and before fill, and saved a database after
each step (spares placed, ties routed, fill, GDS):

* a diamond lattice of 10 um pitch over the core, 130 points: 98 found
  room for a cluster on free sites within 4 um, and 32 did not (those in or
  beside a macro, its halo or a channel mouth, or among 2.0 cells with no
  free run of sites); 14 clusters were added where the lattice left sites
  more than 18.5 um from a spare of some type;
* 112 clusters of 14 cells: 2 each of INVx2, BUFx2, NAND2x1 and NOR2x1, 1
  each of AOI22x1, OAI22x1, XOR2x2 and DFFHQNx1 (all RVT), and a TIEHIx1
  and a TIELOx1;
* 2,688 spare inputs tied to their own cluster's tie cells, routed with 0
  router violations; outputs open.

=================================== ======== =============
Type                                Count    Area (um2)
=================================== ======== =============
INVx2                               224      13.1
BUFx2                               224      16.3
NAND2x1                             224      19.6
NOR2x1                              224      19.6
AOI22x1                             112      16.3
OAI22x1                             112      16.3
XOR2x2                              112      18.0
DFFHQNx1                            112      32.7
TIEHIx1, TIELOx1                    112 each 4.9 each
all                                 1,568    161.7 (2.1 % of 2.0's 7,651.8)
=================================== ======== =============

The sign-off command's frozen check of ``pmc_1g-spares``, against the 2.0
database before fill (``build/pmc_1g/unfilled.def``), keeping ports, pins,
pin order, outline, placement, clock tree and logic, with ``spare_*``
excepted: every item 0 changes, and no exception names a cell that did not
change. Figures: cells added 1,568, removed 0, resized 0, moved 0, nets
rerouted 271 (the 224 tie nets and 47 2.0 nets whose wires the router
moved).

Own checks
----------

Every own check of 2.0 ran on both databases and passed; on 2.1:

==================== ===================================================
Own check            2.1
==================== ===================================================
Macro paths          36 of 36 in func and in mbist, worst +170.5 ps out
                     of ``g_weight[6]`` (at least 60; 2.0: +172.1)
Scan shift           9,040 cells in 8 chains of 1,130, three loads and
                     unloads each
Scan capture         18 of 18 macros observable and controllable
Reset check          every control output known in 400 cycles after
                     release
SLVT share           3,103 of 54,854 logic cells, 5.7 %
Clock slew           10,167 tree pins in each of 4 modes, worst 85.7,
                     57.1 and 51.7 ps at SS, TT and FF, as in 2.0
Floorplan, routed    562 of 562 pins as in 1.1.1, 21 bands, 0 of 2,039
                     M7 signal wires in a band, chains of 1,130
Spare check          112 clusters of the listed mix; every one of
                     1,224,222 sites within 20 um of an unused spare of
                     each type (worst 17.96 um, INVx2); 2,667 spare inputs
                     on their own cluster's ties; no spare output loaded;
                     no spare on a chain (112 spare flops listed as
                     ``spare`` records of the scan description)
Spare check fault    fails on a DEF without cluster 57, and on one with
                     ``spare_c1_nand20/B`` open, each on that fault alone
Base check           119,733 instances and 18 layers below M1 equal the
                     committed record; fails on ``clkbuf_0_clk`` moved
                     one site, on that cell alone
==================== ===================================================

The sign-off command's gatesim check ran the 2.0 bench on the 2.1 final
netlist (24 of 24 items passed).

Timing, 2.1 against 2.0
-----------------------

Sign-off slack in ps, with extracted wires and 5 % OCV; func and mbist
give the same figures, as do shift and capture. TNS is 0 everywhere.

================= ============= ============= ==========
Mode, corner      2.0 (run 25)  2.1           change
================= ============= ============= ==========
func, SS setup    +17.9         +17.7         -0.14
func, SS hold     +32.1         +32.1         0
func, TT setup    +107.0        +107.6        +0.6
func, TT hold     +20.0         +20.0         0
func, FF setup    +153.8        +153.5        -0.26
func, FF hold     +12.4         +12.4         +0.002
shift, SS setup   +4,106.9      +4,106.8      -0.11
shift, SS hold    +32.1         +32.1         0
shift, TT setup   +4,372.0      +4,372.6      +0.6
shift, TT hold    +20.0         +20.0         0
shift, FF setup   +4,514.6      +4,514.3      -0.3
shift, FF hold    +12.4         +12.4         +0.002
================= ============= ============= ==========

The worst paths are those of 2.0: setup from ``idle_clkstop_ack[3]`` into
``g_idle[3].u_idle.request[0]``, hold of the scan input of
``u_vf_command.code_down[1]``. By the path classes of run 22
(``closure-final``, each layout with its own sign-off SPEF), no class of
2.1 differs from 2.0 by more than 0.7 ps:

==================== ============ ============ ============ ============
Class                2.0 SS       2.1 SS       2.0 FF hold  2.1 FF hold
==================== ============ ============ ============ ============
North in, idle       +16.7        +16.8        +29.9        +29.9
North in, counters   +26.5        +26.5        +25.6        +25.6
Lane product         +74.8        +74.8        +19.7        +19.7
``vreg_ready``       +19.7        +19.7        +43.6        +43.5
Package average      +77.7        +77.7        +33.7        +33.7
Package sample       +87.5        +87.5        +34.0        +34.0
Domain average       +39.3        +39.3        +33.7        +33.7
Throttle step-down   +73.1        +73.1        +35.6        +35.6
Lane accumulate      +110.3       +110.3       +34.1        +34.3
North outputs        +87.0        +87.0        +52.0        +52.0
East outputs         +108.8       +108.8       +30.8        +30.9
Into macros          +331.4       +331.4       +17.6        +17.6
Out of macros        +191.1       +190.4       +194.3       +194.3
==================== ============ ============ ============ ============

The largest loss, 0.6 ps out of ``g_weight[6]`` (+191.1 to +190.4 ps,
and +172.1 to +170.5 ps in the macro-path check), comes from one net:
``net2452``, an INVx1 driving 10.4 fF with a 162 ps slew, gained 0.05 fF
of coupling, so its inverter is 0.35 ps slower and the next one 0.22 ps.
Its own wires are unchanged; a neighbouring wire that the ECO moved or
added sits closer. The 0.14 ps of the design's worst setup comes from the
clock arrivals, where ``clkbuf_4_6__f_clk`` and ``clkbuf_leaf_240_clk``
gained 0.01 and 0.02 fF; the path class script, whose reference differs,
finds the same path 0.04 ps better. We did not mend these losses: each is
below a picosecond, every class keeps its 2.0 margin to within 0.7 ps, and
moving the neighbouring wires back would reroute more 2.0 nets of the
frozen layout.

Every target, 2.1 against 2.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - Target, figure
     - 2.0 (run 25)
     - 2.1
   * - Clock, func and mbist, 1.0 GHz
     - setup +17.9 ps (SS), hold +12.4 ps (FF)
     - setup +17.7 ps (SS), hold +12.4 ps (FF)
   * - Shift and capture, 100 MHz
     - setup +4,106.9 ps, hold +12.4 ps; 18 of 18 macros
     - setup +4,106.8 ps, hold +12.4 ps; 18 of 18 macros
   * - Port budgets
     - met; ``vreg_ready`` +19.7 ps
     - met; ``vreg_ready`` +19.7 ps
   * - Drop-in: pins, die, M7 bands
     - 562 of 562 as in 1.1.1; abstract equal to 1.1.1's
     - 562 of 562 as in 1.1.1; abstract equal to 1.1.1's
   * - Cells after synthesis
     - 43,887
     - 43,887
   * - Logic cells placed and routed
     - 53,286
     - 54,854 (with 1,568 spare and tie cells)
   * - Cell area
     - 7,651.8 um2
     - 7,813.5 um2
   * - Utilization (sign-off's count)
     - 54.4 %
     - 55.1 %
   * - SLVT
     - 5.8 %
     - 5.7 %
   * - Static IR drop, VSS (estimate)
     - 2.56 %
     - 2.56 %
   * - Power, workload at TT (estimate)
     - 89.375 mW
     - 89.376 mW
   * - Leakage
     - 2.3859 mW
     - 2.3860 mW
   * - Macro paths, worst (at least 60 ps)
     - +172.1 ps
     - +170.5 ps
   * - Clock slew, SS, TT, FF
     - 85.7, 57.1, 51.7 ps
     - 85.7, 57.1, 51.7 ps
   * - Clock latency, skew
     - 307.7, 23.8 ps
     - 307.7, 23.8 ps
   * - MBIST
     - 7,685 cycles
     - 7,685 cycles
   * - Scan
     - 8 chains of 1,130
     - 8 chains of 1,130; no spare on a chain
   * - Estimate, interval close to command
     - 8 and 28 cycles
     - 8 and 28 cycles
   * - Wire length, vias
     - 382,169 um, 495,865
     - 383,062 um, 500,844
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - DRC markers of stock rules (not judged)
     - 23,459
     - 23,732
   * - Timing views against the layout
     - worst 4.0 ps (run 26)
     - worst 4.01 ps
   * - Bench, coverage, mutants
     - 12 of 12; 100 % lines, 99.61 % branches; 29 of 30 and 18 of 20
     - the same RTL and bench; gatesim 24 of 24 items on the 2.1 netlist
   * - Spares
     - none
     - 112 clusters, 1,568 cells; every site within 20 um of each type

Hand-off
--------

``make handoff`` wrote the 2.0 views and then the 2.1 views into
``build/pmc_1g-spares/handoff/``, and ran every check of 2.0 on each:

=========================== ===============================================
Check, 2.1                  Result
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
                            21 M7 openings (1.1.1 rebuilt from eced38b);
                            fails on ``vf_valid[5]`` moved by 0.192 um
                            alone
Parasitics of the netlist   every loaded net annotated (1,414 drivers
                            without load left out: the 1,344 spare outputs
                            and 70 of 2.0); with the 1.1.1 SPEF it fails
                            on nets that SPEF lacks
Chip-level trial            688 of 688 nets routed, 0 violations, 128 of
                            128 fabric nets through 21 of 21 bands; with
                            M7 closed the global route fails
Views against the layout    every judged port within 5 ps at 3 corners,
                            worst 4.01 ps (``scan_in[1]``, fast); the fast
                            view against the slow layout fails
Spare list                  ``pmc_spares.txt``, 1,568 cells in 112
                            clusters
=========================== ===============================================

Against the 2.0 hand-off of the same run, the abstract ``pmc.lef`` is
byte for byte the same. The netlist, SPEF and timing views differ by the
spares and the moved wires; the scan description adds the 112 ``spare``
records and the new netlist's digest, the MBIST description the digest
alone. The SDC files name another register as the reference of the port
delays (``u_limiter.domain_avg[48]`` in place of
``u_limiter.entry_code[121]``): the reference is the register nearest the
mean clock arrival, and the arrivals moved by less than 0.1 ps. The spare
picture that ``make spares-picture`` drew equals the committed
``doc/spares-2.1.png``, and the final DEF equals that of the main build
folder.

Not run
-------

DRC on the whole die (52 of 260 windows; the stock-rule markers rose by
273 with the spares and their ties, and are not judged), hold of the shift
path in a timed simulation, an ATPG fault coverage, chip-level timing with
the views beyond the comparison, and the kit's DRC deck on the trial top.
No spare was simulated as used; run 28 uses fourteen of them.
