.. ===========================================================================
.. r23_reset_mend.rst
.. Reset mend: bench runs before and after a00b299, and make signoff of it
.. ===========================================================================

==================================================================
R23: reset held for three cycles (a00b299), bench and make signoff
==================================================================

1. Reason
=========

With release 1.0.1 (f5c61c5), a ``rst_core_n`` pulse between two clock
edges held the top's regions in reset for two cycles. ``u_event_pipe``
carries ingress events to ``ndt_frame`` in three stages whose resets follow
one cycle apart, so a beat accepted in the cycle before the reset acted left
the pipe after ``ndt_frame`` had left reset. The status chain from each
partition to ``ndt_frame`` has the same depth (read in the RTL, not
simulated). a00b299 makes the synchronizer's output low while either of its
two plain flops is low (``AO32x1_ASAP7_75t_R`` in place of
``AO22x1_ASAP7_75t_R``), so that every reset stays low for at least three
cycles, the depth of the deepest chain. The reset acts one edge earlier and
is released at the same edge as before. The partition's RTL did not change.
a00b299 also removes the top's unused copy of the clock tree settings from
``flow/settings/ndt_top.tcl`` and corrects a comment of
``constraints/ndt_top.sdc``.

2. R23a: bench before and after the mend
========================================

``tests/bench/run.sh +test=reset_core`` with the new case (the shortest core
reset while points, skipped and out-of-range beats stream at full rate, then
every counter, IRQ_STATUS 3:0 and STATUS), each in a build folder of its own,
on 2026-12-24:

* On the RTL of 7df5394 (``BENCH_RTL`` pointed at a copy of it): FAIL at the
  first pulse.

  .. code-block:: text

     pulse_mixed: pulse after beat 120, 125 beats accepted, pt_tready back 267 core cycles after the pin rose
     BENCH FAIL pulse_mixed, pulse after beat 120: POINTS: expected 0x00000000, seen 0x00000001 (cycle 79362, reset_core)

* On the RTL of a00b299: PASS. All six pulses read zero counters, no core
  cause and STATUS 0xA1; 124 to 126 beats were accepted before ``pt_tready``
  fell, one fewer than before since the reset acts one edge earlier.

  .. code-block:: text

     pulse_mixed: pulse after beat 120, 124 beats accepted, pt_tready back 267 core cycles after the pin rose
     pulse_last: pulse after beat 36, 40 beats accepted, pt_tready back 267 core cycles after the pin rose
     PASS test=reset_core          1.64 s  FIGURE cycles 81528

* ``+test=reset_core +time_test_mode`` on a00b299: PASS, ``test mode reset:
  pt_tready back 263 core cycles after the pin rose``.

The bench stops at its first failure, so on the old RTL only the first pulse
was seen to fail; the other five pulses were not run there. The unit test
``tests/top/tb_sync_reset.sv`` fails on the old synchronizer (output high
after the first edge of a short pulse) and passes on the new one.

3. R23: make signoff of a00b299
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout at
a00b299 (no uncommitted change), with the build folder holding the layouts of
the same commit, from 17:58 UTC on 2026-12-24 on the slower machine
(15 cores, 47 GB). With ``--record`` the sign-off command writes its figures
to ``runs/signoff.csv`` in place of the release bars, so this run signs off
a00b299 but does not make a release.

==========================  ===============  ==========
Step                        UTC              Time
==========================  ===============  ==========
Build of ``ndt_part``       17:58            up to date
Sign-off of ``ndt_part``    17:58 to 18:44   2751 s
Build of ``ndt_top``        18:44 to 18:57   13 min
Sign-off of ``ndt_top``     18:57 to 22:04   about 11,100 s
Own steps, first pass        22:04 to 22:24   stopped
Build and own steps again   22:24 to 22:57   33 min
==========================  ===============  ==========

A CI dry run (``.ci/run`` with ``env -i`` and an empty ``HOME`` on a clean
clone of ccd64fe, which adds documents to a00b299) ran beside it from 18:53
to 20:07 at low priority and passed.

3.1 Sign-off verdicts
---------------------

``runs/r23_excerpts.txt`` holds the verdict lines of both sign-offs and the
summaries of both passes of the own steps.

.. code-block:: text

   SIGNOFF PASS ndt_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed at both levels. The record check is not applicable in
a recording run; the command wrote 15 and 16 figures to
``runs/signoff.csv``. The partition's rows are unchanged.

==========================  ==================  ==================  ==================
Figure                      ``ndt_part``        ``ndt_top``         ``ndt_top`` in R22
==========================  ==================  ==================  ==================
Setup slack at SS           +22.6 ps            +16.3 ps            +29.0 ps
Hold slack at FF            +9.8 ps             +7.6 ps             +8.1 ps
Power at the workload (TT)  90.128 mW           458.24 mW           458.59 mW
Static IR drop VDD, VSS     0.22%, 0.30%        1.48%, 1.39%        1.48%, 1.40%
Synthesized cells           53,587              59,730              59,707
Wire length                 600,165 um          693,065 um          671,520 um
drc windows run             108 of 540          632 of 3157         632 of 3157
gatesim                     22 of 22            22 of 22            22 of 22
Lines, branches covered     99.6%, 98.8%        98.8%, 98.0%        98.8%, 98.0%
Mutants, all and control    28/30, 18/20        28/30, 18/20        28/30, 18/20
==========================  ==================  ==================  ==================

The top's worst setup path at SS is inside the divider of the finalize unit
(``u_final.u_div.stage_q[6]`` to ``stage_q[7]``); R22's worst was at the
record port. The flow's own report of the routed top reads setup +9.7 ps at
SS and hold +23.7 ps at SS and +7.8 ps at FF (R22: +10.1, +25.2, +7.9), with
0 overflow and 0 router DRC markers. Synthesis of the top gave 23 cells
more than in R22; the cause was not read.

The partition's control mutants gave 18 of 20 where R22 gave 19 of 20:
mutant 92 (``reset_n`` stuck at 1 in the reset of ``upd_credit``), caught
until now by the shortest core reset, survives. With every reset at least
three cycles long, the credit register's last pulse from before the reset
enters the first stage of the credit pipe while that stage is still in
reset, so the mutant no longer changes a value at the ports
(``doc/verification.rst``, section 3.3). The top's survivors are the four
of R13 and R17: 4, 29, 102 and 104.

The slowest gate-level run took 529.1 s of its 3600 s (``ndt_part``, final
netlist, ``test=stall,seed=7``, margin 6.80; ``runs/r23_gatesim_times.txt``).

3.2 Layout rebuilt during the top's sign-off
--------------------------------------------

At 19:14, during the top's sign-off, ``make final-image LEVEL=ndt_top`` was
run without ``THREADS``, so at the default of 4. The thread count is part of
the layout stamps, so it rebuilt the partition's and the top's layout from
the floorplan and rewrote their final databases, DEF and netlists (the
partition's at 19:17 with its views and SPEF files, the top's at 19:26);
the GDS files and the top's views and SPEF files were not rewritten. The
rewritten files carry the same content: the
partition's netlist, LEF, Liberty views and SPEF files have the SHA-256 sums
of ``runs/r20_handoff.txt``, and the top's final netlist and DEF have the
same sums as those of the CI dry run's build at 8 threads. The sign-off
therefore read the same layout whichever copy it opened. The rebuilt
databases made the final reports newer than the route reports, so the steps
``routed gate ndt_part`` and ``routed gate ndt_top`` of ``make signoff``
failed on their date check (``route_slow_paths.rpt is older than
finish.rpt``), and the equivalence steps rebuilt both layouts again at 8
threads before running. The clock slew step of the top then failed on its
date check too (``ndt_top_ss.spef is missing or older than ndt_top.odb``),
and the first pass was stopped at 22:24 with 7 own steps passed and 3
failed, all three on dates. The build steps and all own steps of ``make
signoff`` were then run again in order with the same commands (22:24 to
22:57), and each passed. The final netlists and DEF of both levels kept the
sums given above.

3.3 Own steps
-------------

Each step of the second pass passed:

* routed gate: ``ndt_part`` setup +17.1 ps at SS, hold +24.6 ps at SS and
  +9.8 ps at FF; ``ndt_top`` +9.7 ps, +23.7 ps and +7.8 ps; 0 router DRC
  markers at both;
* equivalence: EQUIVALENT at both levels;
* SLVT share 7.62% in the partition and 7.71% at the top (R22: 10.62%);
  partition utilization 66.18%;
* clock transition at SS: 36.3 ps at both levels, the top's worst pin in
  ``u_part0`` (R22: 37.3 ps at the top);
* stand-alone SDCs equal to the project SDC at both levels;
* flat timing: func setup +9.7 ps (SS), hold +23.7 ps (SS) and +7.8 ps (FF),
  shift setup +1205.4 ps, every endpoint timed;
* IR sum 1.695% on VDD and 1.693% on VSS (limit 2.5%);
* bump feed points match the die; 120 of 120 scan chains shifted; the
  four-state reset 3 of 3 runs; the automotive view's tests 4 of 4;
* hand-off: 18 files at each level with SHA256SUMS and MANIFEST checked. The
  partition's netlist, LEF, Liberty views and SPEF files have R20's sums.

``tests/latency`` (13, 16, 15 and 18 cycles, at most 18) and ``make
check-layout`` at both levels (widest channel 9.99 um) passed in the CI dry
run of ccd64fe, whose RTL and layout inputs are those of a00b299.

4. What stays open
==================

``signoff/pending`` is empty. a00b299 is signed off by a recording run, not
under the release bars; a release needs ``make signoff`` with ``--release``
on a clean clone, which compares the main figures with the rows this run
wrote. The known limits of release 1.0.1 (README, section 4) still hold.
