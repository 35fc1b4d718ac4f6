.. ===========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ===========================================================================

======================
Germander-NDT runs
======================

1. Table
========

The following table lists every run that reached a layout stage or a sign-off
verdict. Timing is setup at the SS corner in the func mode with the aging
derate, OCV and uncertainty in, from the placed report of ``make place-report``.
Hold is not repaired before the clock tree and is not entered until then; after
routing it is the worst of SS and FF, each corner timed in its own session.
Overflow counts the global-route congestion markers of the placed report.
Area is the placed standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - R01
     - 1dec5c1
     - ndt_part
     - global placement (stopped at scan stitching)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r01_part_chains.rst``
   * - R02
     - 1dec5c1, 20 chains
     - ndt_part
     - placed
     - -23.6
     - -74.7
     - not run
     - 0
     - not routed
     - 13,508.7
     - ``r02_part_paths.rst``
   * - R03
     - 5b00e2a
     - ndt_part
     - placed
     - +10.4
     - 0.0
     - not run
     - 0
     - not routed
     - 14,163.5
     - ``r02_part_paths.rst``
   * - R04
     - 01f1269
     - ndt_top
     - placed (first top placement)
     - -2,379
     - -1,601,641
     - not run
     - 20,000 (capped count)
     - not routed
     - 16,196.4
     - ``r04_top_first_place.rst``
   * - R05
     - 2d46ff6
     - ndt_part
     - routed, filled, GDS
     - +18.0
     - 0.0
     - +9.8 (FF), +23.6 (SS)
     - 0
     - 0
     - 15,084.7
     - ``r05_part_routed.rst``
   * - R06
     - f44593b
     - ndt_top
     - placed
     - -204.0
     - -6,510.2
     - not run
     - 0
     - not routed
     - 15,229.8
     - ``r06_top_rework.rst``
   * - R07
     - 2d46ff6
     - ndt_part
     - whole sign-off run
     - +20.8
     - 0.0
     - +9.9
     - 0
     - 0
     - 15,085
     - ``r07_part_signoff.rst``
   * - R08a
     - working tree after f44593b (status reset copies, reset windows)
     - ndt_top
     - placed
     - -248.1
     - -19,239.4
     - not run
     - 0
     - not routed
     - 15,472.0
     - ``r08_top_placed_closure.rst``
   * - R08b
     - as R08a, full adder barred, repair closes ends within reach, every scan output gated
     - ndt_top
     - placed
     - -17.7
     - -17.7
     - not run
     - 0
     - not routed
     - 15,357.1
     - ``r08_top_placed_closure.rst``
   * - R08c
     - as R08b, only the top's own scan outputs gated
     - ndt_top
     - placed
     - -276.3
     - -13,183.0
     - not run
     - 0
     - not routed
     - 12,833.0
     - ``r08_top_placed_closure.rst``
   * - R08
     - b03d879
     - ndt_top
     - placed
     - +19.6
     - 0.0
     - not run
     - 0
     - not routed
     - 15,221.7
     - ``r08_top_placed_closure.rst``
   * - R09
     - 031824b to fedc364
     - ndt_top
     - clock tree; global route stopped (70 overflow markers)
     - +49.2 placed, -7.0 at the tree
     - 0.0 placed
     - -41.7 (tree stage)
     - 70
     - not routed
     - 15,273.5 (placed)
     - ``r09_frozen_outline.rst``
   * - R10
     - 031824b
     - ndt_part
     - routed, frozen outline; whole sign-off run (drc, lvs without GDS)
     - +12.3 (global route)
     - 0.0
     - +8.8 (global route)
     - 0
     - 0
     - 15,069 (sign-off figure)
     - ``r09_frozen_outline.rst``
   * - R11
     - 1722085 to 9619093
     - ndt_top
     - routed to GDS, ECO and fill (rounds R11a to R11k)
     - +19.6 placed, -12.0 routed (one port path)
     - 0.0 placed, -26.5 routed
     - +9.0 (FF, routed)
     - 0
     - 0
     - 15,591.6 (final)
     - ``r11_top_routed.rst``
   * - R12
     - a2e7973
     - ndt_part
     - whole sign-off run, SIGNOFF PASS (R12a failed only on stale pending rows)
     - +23.4 (sign-off)
     - 0.0
     - +10.1 (FF, sign-off)
     - 0
     - 0
     - 15,068.9 (sign-off figure)
     - ``r12_part_signoff.txt``
   * - R13
     - b5be8d2
     - ndt_top
     - whole sign-off run, FAIL (rtl, ir, slack, levels; structure and crossings mended after)
     - -2.68 (sign-off, one port path)
     - -2.68
     - +8.8 (FF, sign-off)
     - 0
     - 0 judged
     - 15,592 (sign-off figure)
     - ``r13_top_signoff.txt``
   * - R14a, R14b
     - 87dc411, bef4b56, 1f99376
     - ndt_top
     - routed to GDS twice: grid, ECO sessions of one corner, clock tree (R14a);
       slang array names from synthesis (R14b)
     - +10.1 (flow), +29.0 (sign-off, --only)
     - 0.0
     - +7.9 (FF, flow), +8.1 (FF, sign-off)
     - 0
     - 0
     - 15,653.8 (route report)
     - ``r14_top_closure.rst``
   * - R15
     - d507146 with the tree sized against 26 ps
     - ndt_part
     - whole sign-off run, FAIL on VSS drop only (0.521% against 0.5%)
     - +30.3 (sign-off)
     - 0.0
     - +10.1 (FF, sign-off)
     - 0
     - 0
     - 15,145 (sign-off figure)
     - ``r15_part_signoff.txt``
   * - R16
     - 87dc411, a810992
     - ndt_part
     - whole sign-off run, SIGNOFF PASS, recorded
     - +22.6 (sign-off)
     - 0.0
     - +9.8 (FF, sign-off)
     - 0
     - 0
     - 15,170.9 (sign-off figure)
     - ``r16_part_signoff.txt``
   * - R17
     - RTL b03d879, bench 1a60c5d
     - ndt_top
     - function checks alone (bench, coverage, mutants), PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r17_top_function.txt``
   * - R18
     - d507146 with later layout scripts
     - ndt_part
     - hand-off packed, views probed for their derates
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r18_handoff_views.rst``
   * - R19
     - 1f99376 (top of R14b), partition of R16
     - ndt_top
     - whole sign-off run, SIGNOFF PASS with 29 checks, recorded
     - +29.0 (sign-off)
     - 0.0
     - +8.1 (FF, sign-off)
     - 0
     - 0 judged (632 sampled windows)
     - 15,654 (sign-off figure)
     - ``r19_top_signoff.txt``, ``r19_ir_regions.txt``
   * - R20
     - 1451087, clean clone
     - ndt_part
     - release run (``make signoff``), SIGNOFF PASS with 28 checks
     - +22.6 (sign-off)
     - 0.0
     - +9.8 (FF, sign-off)
     - 0
     - 0 judged (108 sampled windows)
     - 15,171 (sign-off figure)
     - ``r20_release.rst``, ``r20_release_excerpts.txt``
   * - R20
     - 1451087, clean clone
     - ndt_top
     - release run (``make signoff``), SIGNOFF PASS with 30 checks
     - +29.0 (sign-off)
     - 0.0
     - +8.1 (FF, sign-off)
     - 0
     - 0 judged (632 sampled windows)
     - 15,654 (sign-off figure)
     - ``r20_release.rst``, ``r20_release_excerpts.txt``
   * - R20b
     - 1451087, R20's clone and build
     - ndt_part
     - release run again with the lock in place, SIGNOFF PASS with 29 checks
     - +22.6 (sign-off)
     - 0.0
     - +9.8 (FF, sign-off)
     - 0
     - 0 judged (108 sampled windows)
     - 15,171 (sign-off figure)
     - ``r20b_part_release.txt``
   * - R21b
     - 8a6120d, layouts of R20
     - both
     - ``signoff run --only gatesim -j 4`` on each level, side by side: every
       gate-level run's wall time against its time-out
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r21_release.rst``, ``r21b_gatesim_times.txt``
   * - R21c
     - 7a79560, clean clone
     - ndt_part
     - release run (``make signoff``), lock in place: SIGNOFF PASS with 29
       checks; the machine was shut down during the top's sign-off
     - +22.6 (sign-off)
     - 0.0
     - +9.8 (FF, sign-off)
     - 0
     - 0 judged (108 sampled windows)
     - 15,171 (sign-off figure)
     - ``r21_release.rst``
   * - R21d
     - 7a79560, clean clone
     - ndt_part
     - release run (``make signoff``), lock in place: SIGNOFF PASS with 29
       checks
     - +22.6 (sign-off)
     - 0.0
     - +9.8 (FF, sign-off)
     - 0
     - 0 judged (108 sampled windows)
     - 15,171 (sign-off figure)
     - ``r21_release.rst``, ``r21d_gatesim_times.txt``
   * - R21d
     - 7a79560, clean clone
     - ndt_top
     - release run (``make signoff``), lock in place: stopped in the top's
       sign-off after 24 checks passed and none failed (ir, routing and drc
       not ended)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``r21_release.rst``, ``r21d_gatesim_times.txt``
   * - R22
     - f5c61c5, clean clone
     - ndt_part
     - release run (``make signoff``, release 1.0.1), lock in place: SIGNOFF
       PASS with 29 checks
     - +22.6 (sign-off)
     - 0.0
     - +9.8 (FF, sign-off)
     - 0
     - 0 judged (108 sampled windows)
     - 15,171 (sign-off figure)
     - ``r22_release.rst``, ``r22_release_excerpts.txt``,
       ``r22_gatesim_times.txt``
   * - R22
     - f5c61c5, clean clone
     - ndt_top
     - release run (``make signoff``, release 1.0.1), lock in place: SIGNOFF
       PASS with 30 checks
     - +29.0 (sign-off)
     - 0.0
     - +8.1 (FF, sign-off)
     - 0
     - 0 judged (632 sampled windows)
     - 15,654 (sign-off figure)
     - ``r22_release.rst``, ``r22_release_excerpts.txt``,
       ``r22_gatesim_times.txt``
   * - R23a
     - 7df5394 RTL and a00b299
     - ndt_top (bench)
     - ``test=reset_core`` with the shortest core reset in a full-rate
       stream: FAIL on 7df5394's RTL (POINTS 1), PASS on a00b299
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r23_reset_mend.rst``
   * - R23
     - a00b299
     - ndt_part
     - ``make signoff SIGNOFF_FLAGS=--record``, lock in place: SIGNOFF PASS
       with 28 checks; layout byte for byte that of R20 and R22
     - +22.6 (sign-off)
     - 0.0
     - +9.8 (FF, sign-off)
     - 0
     - 0 judged (108 sampled windows)
     - 15,171 (sign-off figure)
     - ``r23_reset_mend.rst``, ``r23_excerpts.txt``, ``r23_gatesim_times.txt``
   * - R23
     - a00b299
     - ndt_top
     - ``make signoff SIGNOFF_FLAGS=--record``, lock in place: SIGNOFF PASS
       with 29 checks
     - +16.3 (sign-off)
     - 0.0
     - +7.6 (FF, sign-off)
     - 0
     - 0 judged (632 sampled windows)
     - 15,624 (sign-off figure)
     - ``r23_reset_mend.rst``, ``r23_excerpts.txt``, ``r23_gatesim_times.txt``
