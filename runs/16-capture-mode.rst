Capture mode and the exceptions
===============================

Run 15 timed three modes. Capture, with ``test_mode`` at 1 and
``scan_en`` at 0, was timed in none of them, so the collars' observation
registers, their read-data select and the reset bypass reached registers
only in the flow's merged view. We added ``capture`` as a fourth mode
(both clocks at 100 MHz in phase, ``bist_mode`` at 0) and first timed it on
the final database of run 15 with the flow's timer and the extracted
wires. Setup had 4 ns to spare, but hold failed on 63 endpoints at the
slow corner and 105 at the fast one::

  u_ring_bridge.reg_addr[14]$_DFFE_PP_/D                 -104.2 (slow)
  u_ring_bridge.u_request_sync.sync_meta$_DFF_P_/D        -99.0 (slow)
  u_ring_bridge.reg_addr[14]$_DFFE_PP_/D                  -82.7 (fast)

Every one of them runs from a ``ring_clk`` register into a ``clk``
register. The ``ring_clk`` tree, with 218 registers, had a mean latency
of 119 ps at the slow corner against 284 ps for ``clk``, so in phase the
ring registers launched 165 ps ahead of the edge that the clk registers
hold to. In func and mbist these paths are crossings with no hold check.

Fix
---

The clock tree stage now puts buffers ahead of the ``ring_clk`` root until
its mean latency reaches that of ``clk`` at the slow corner (eight
``BUFx4``; 304.8 ps against 285.3 ps after routing, 173.1 against 164.6 at
the fast corner). Functional timing does not move, since the ring ports
count from the ring registers' own mean arrival and crossings ignore clock
latency. The last repair on the routed database reads a test view, shift
and capture together with ``scan_en`` free, in place of the shift view.

In shift and capture the constraints now hold no exception at all. The
reset and thermal pins are inputs there, 5 ns outside, since the tester
drives them like any other pin, and the paths between the two clocks are
ordinary paths. In func and mbist the two scan bounds name the one scan
input behind the lockup latch and the one ``scan_out`` pin that the
``ring_clk`` registers reach, in place of every ring scan input and every
``scan_out``.

Result
------

``make final`` and then ``signoff run signoff/pmc.toml --only
timing,crossings`` on the new layout (9 checks, all passing)::

  PASS  crossings    12 of 12 items passed, 276 s
  PASS  parasitics   3 of 3 items passed, 377 s
  PASS  electrical   25 of 25 items passed, 378 s
  PASS  slack        72 of 72 items passed, 380 s
  PASS  corners      17 of 17 items passed, 380 s
  PASS  exceptions   3 of 3 items passed, 982 s
  PASS  constrained  33 of 33 items passed, 982 s
  PASS  clocks       32 of 32 items passed, 982 s
  PASS  sdc          39 of 39 items passed, 983 s
  figures: setup_slack_ns=0.084621 hold_slack_ns=0.015918 timed_endpoints=75721
           exceptions=30 excepted_endpoints=680

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - This run
   * - Modes timed
     - func, mbist, shift
     - func, mbist, shift, capture
   * - Setup, func SS (ps)
     - +79.1
     - +84.6
   * - Hold, FF, every mode (ps)
     - +15.7
     - +15.9
   * - Worst setup in capture, SS (ps)
     - not timed
     - +3,996 (``rst_n`` into ``u_registers.rdata[1]``)
   * - Hold repair buffers of the last repair
     - 1,408 (shift)
     - 1,469 (shift and capture)
   * - Excepted endpoints
     - 10,934
     - 680

Exceptions by mode
------------------

Endpoints covered by each exception, as the sign-off timing audit counts
them at the slow corner of this run. Each line of the constraints is a
``set_max_delay`` with the ``set_false_path -hold`` below it, and both
cover the same endpoints.

.. list-table::
   :header-rows: 1

   * - Exception
     - func
     - mbist
     - shift
     - capture
     - Reason, and what checks it
   * - ``therm_temp`` into the synchronizers' first stages
     - 80
     - 80
     - 0
     - 0
     - Quasi-static readings, each bit through two flops and a two-sample
       filter. The crossings check verifies the synchronizer.
   * - ``rst_n`` into its synchronizers in both clocks
     - 2
     - 2
     - 0
     - 0
     - Asynchronous assertion, synchronized release. The crossings check
       (reset scheme) and the bench's reset run.
   * - ``ring_rst_n`` into its synchronizers in both clocks
     - 2
     - 2
     - 0
     - 0
     - As for ``rst_n``.
   * - Ring bridge request toggle into its synchronizer
     - 1
     - 1
     - 0
     - 0
     - Toggle handshake. The crossings check (synchronizer).
   * - Ring bridge acknowledge toggle into its synchronizer
     - 1
     - 1
     - 0
     - 0
     - As for the request toggle.
   * - Held request words into the clk copy
     - 49
     - 49
     - 0
     - 0
     - The words are stable while a request is outstanding. The crossings
       check (qualified by the request toggle) and an assertion in the
       ring bridge, which ``make bench-sim`` evaluates in every bench run.
   * - Held response into the ring_clk result
     - 33
     - 33
     - 0
     - 0
     - The response is stable over the two ring_clk cycles before it is
       taken. The crossings check and a second assertion in the ring
       bridge.
   * - Lockup latch into the first ring_clk scan input
     - 1
     - 1
     - 0
     - 0
     - Shift data only, which these modes never move. The path is timed
       in shift and capture and simulated by the scan shift check.
   * - Last ring_clk register into ``scan_out[7]``
     - 1
     - 1
     - 0
     - 0
     - As for the lockup latch.

Case analysis holds ``test_mode``, ``scan_en`` and ``bist_mode`` in every
mode (0, 0, 0 in func; 0, 0, 1 in mbist; 1, 1, 0 in shift; 1, 0, 0 in
capture), each with its reason in the constraints. The flow's merged and
test views keep four more bounds of their own (reset bypass, static test
inputs, ``scan_en`` into the ring registers' enables, and the ring
registers' way out to ``scan_out`` during the last repair); sign-off reads
none of them.

The two ring bridge assertions were added to the RTL for this record (the
sign-off design check refuses a bench that binds into the design). The
sign-off bench builds without assertions, so ``make bench-sim``, which CI
runs, takes every bench run through the four-state simulator with the
RTL's assertions on. There the response assertion first failed on read
data that was x and stable (a word never written), so both compare
exactly (``===``). Each was seen to fail once, in the ring, workload,
mbist and reset runs of a two-state build with assertions: on a copy of the
bridge whose held data toggles while a request is outstanding (at 154 us)
and on one whose response counts between acknowledges (at 166 us). The
unchanged bridge passes the same runs, and ``make bench-sim-fault`` repeats
the first fault in CI.
