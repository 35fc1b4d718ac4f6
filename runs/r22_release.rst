.. ===========================================================================
.. r22_release.rst
.. Release 1.0.1: release run of f5c61c5
.. ===========================================================================

===========================================
R22: release 1.0.1, make signoff of f5c61c5
===========================================

1. Reason
=========

Release 1.0 (1451087, run R20) passed on the build machine, but one ``make
signoff`` on a fresh clone on a slower machine of the same kind failed the
partition's gatesim check, its longest final-netlist run timing out at 20
minutes (run R21a, ``runs/r21_release.rst``, section 1). 7a79560 raised the
time-outs by the configurations' ``patience`` (3 in the partition, 2 at the
top) and added the step ``gate-level run times``. Its release runs R21c and
R21d passed the partition's sign-off, but neither ended the top's: on R21d's
machine the sign-off command, given 4 cores by ``make signoff``, kept about
four of the 15 cores busy, and the whole run needed more than seven hours.

f5c61c5 gives the command 12 cores (``SIGNOFF_JOBS`` in
``mk/signoff.mk``): the densest deck window of the partition held 0.45 GB
and took 71 s (KLayout alone, measured before the run), and the top's
sign-off had held 15 to 30 GB at 4 cores. No RTL, bench, test case,
constraint, layout or sign-off configuration changed from 7a79560.

2. What ran
===========

``make signoff`` ran on a fresh clone of f5c61c5 with an empty build folder,
an empty ``HOME`` and ``env -i``, with the lock folder beside the clone, so
that the lock check applied at both levels, from 04:15 to 08:42 UTC on
2026-12-24, on R21d's machine (15 cores, 47 GB). A 16 GB swap file was added
to the machine during the partition's sign-off as a guard against running
out of memory; none of it was in use when read at 08:01 and after the run. The following table gives the time of each part of the run.

==========================  ===============  ==========
Step                        UTC              Time
==========================  ===============  ==========
Build of ``ndt_part``       04:15 to 04:21   6 min
Sign-off of ``ndt_part``    04:21 to 05:03   2515 s
Build of ``ndt_top``        05:03 to 05:17   13 min
Sign-off of ``ndt_top``     05:17 to 08:23   11,210 s
Own steps (20)              08:23 to 08:42   19 min
Whole ``make signoff``      04:15 to 08:42   4 h 26 min
==========================  ===============  ==========

The partition's sign-off took 2515 s against 6852 s at 4 cores on the same
machine (R21d). The top's drc check ran its 632 windows from about 05:59 to
07:18 (R21d: about 90 windows an hour). Most of the top's time went to its
routing and ir checks, whose tool runs the command starts one at a time: the
router's checker ran on 7 strips at a tile of 17 um and again at 21.3 um, and
the static IR runs of VDD and VSS followed each other. The machine's memory
in use peaked at 31.2 GB, at 06:11, during the top's sign-off (sampled every
30 s).

3. Results
==========

Each of the 24 steps of ``make signoff`` passed. ``make release-excerpts``
wrote ``runs/r22_release_excerpts.txt`` from this run's files, and all four
exit criteria hold in it.

.. code-block:: text

   SIGNOFF PASS ndt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ndt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels, and the record check passed with 17 of
17 and 18 of 18 figures within 2% of ``runs/signoff.csv``. The main figures
are those of R20:

==========================  ==================  ==================
Figure                      ``ndt_part``        ``ndt_top``
==========================  ==================  ==================
Verdict                     SIGNOFF PASS, 29    SIGNOFF PASS, 30
Setup slack at SS           +22.6 ps            +29.0 ps
Hold slack at FF            +9.8 ps             +8.1 ps
Power at the workload (TT)  90.128 mW           458.59 mW
Synthesized cells           53,587              59,707
drc windows run             108 of 540          632 of 3157
gatesim                     22 of 22            22 of 22
record (within 2%)          17 of 17            18 of 18
==========================  ==================  ==================

The slowest gate-level run took 492.4 s of its 3600 s
(``ndt_part``, final netlist, ``test=stall,seed=7``, margin 7.3); at the top
the same test took 131 to 162 s of 2400 s on the final netlist
(``runs/r22_gatesim_times.txt``, written by the step ``gate-level run
times``).

The own steps gave R20's figures: flat timing in func setup +17.1 ps (SS),
hold +24.6 ps (SS) and +7.9 ps (FF), in shift setup +1233.7 ps, every
endpoint timed; clock transition 36.3 ps in the partition and 37.3 ps at the
top; IR sum 1.695% on VDD and 1.694% on VSS; SLVT share 7.62% and 10.62%;
partition utilization 66.18%; EQUIVALENT at both levels; 120 of 120 scan
chains shifted; the four-state reset 3 of 3 runs; 18 hand-off files at each
level with their checksums checked.

The hand-off's netlist, LEF, three Liberty views, three SPEF files and the
automotive view and report of both levels have the SHA-256 sums of
``runs/r20_handoff.txt``. The GDS, the six stand-alone SDCs and the scan
chain list of each level differ from R20's sums; the SDC and scan chain
files name the write times of the build's files in their headers and the GDS
carries its own, and they were not compared further.

After the run, in the same clone and build, ``make check-layout
LEVEL=ndt_top`` passed (horizontal channel 9.99 um, vertical channel
9.72 um) and ``tests/latency/run.sh`` gave 15 cycles at the home slot and 18
at slot+3.

4. What stays open
==================

Release 1.0.1 is made by this run; ``signoff/pending`` is empty. The known
limits of the release are those of release 1.0 (README, section 4): the drc
check runs on sampled windows, the SRAM figures rest on typical views, the
SS timing views carry the aging derate in their check arcs only, and no
capture mode is constrained. The run was made on one machine only; the
machine of R21a, where 1.0 failed, was not available to repeat it.
