.. ===========================================================================
.. r20_release.rst
.. Release run of both levels from a clean checkout
.. ===========================================================================

=============================================
R20: release run of both levels, make signoff
=============================================

1. What ran
===========

``make signoff`` ran on a fresh clone of 1451087 with an empty build folder,
from 04:20 to 08:26 UTC on 2026-12-23. It built both levels from the RTL to
GDS, views and hand-off, ran ``signoff run signoff/LEVEL.toml -j 4
--release`` on the partition and then on the top, and ran every own check.
Each of the 24 steps passed. The excerpts of the four exit criteria are in
``runs/r20_release_excerpts.txt``, written from this run's files by ``make
release-excerpts`` at 196433f, whose changes after 1451087 touch only that
target and its script.

The rebuilt layouts are those of R14b and R16: the final DEF and the SPEF of
every corner of both levels compare equal byte for byte with those builds.

2. Results
==========

The following table gives each level's verdict and main figures.

==========================  ==================  ==================
Figure                      ``ndt_part``        ``ndt_top``
==========================  ==================  ==================
Verdict                     SIGNOFF PASS, 28    SIGNOFF PASS, 30
Setup slack at SS           +22.6 ps            +29.0 ps
Hold slack at FF            +9.8 ps             +8.1 ps
IR drop, VDD and VSS        0.22%, 0.30%        1.48%, 1.40%
Power at the workload (TT)  90.13 mW            458.6 mW
Synthesized cells           53,587              59,707
Coverage, lines/branches    99.6% / 98.8%       98.8% / 98.0%
Mutants, all and control    28/30, 19/20        28/30, 18/20
drc windows run             108 of 540          632 of 3157
record (within 2%)          17 of 17            18 of 18
==========================  ==================  ==================

.. code-block:: text

   SIGNOFF PASS ndt_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ndt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own steps gave the following figures.

=============================  ===============================================
Step                           Result
=============================  ===============================================
Flat timing, func              setup +17.1 ps (SS), hold +24.6 ps (SS) and
                               +7.9 ps (FF), every endpoint timed
Flat timing, shift             setup +1233.7 ps, hold +24.6 and +7.9 ps
Routed gate, flow's report     part +17.1 / +24.6 / +9.8 ps, top +10.1 /
                               +25.2 / +7.9 ps, 0 router DRC markers
Clock transition at SS         36.3 ps part, 37.3 ps top (limit 40)
IR sum                         1.695% VDD, 1.694% VSS (limit 2.5%)
SLVT share                     7.62% part, 10.62% top
Partition utilization          66.18%
Equivalence                    EQUIVALENT at both levels
Scan shift                     120 of 120 chains
Four-state reset               3 of 3 runs
Stand-alone SDCs               12 of 12 per level time as the project SDC
Hand-off                       18 files per level, checksums verified
=============================  ===============================================

The manifests and checksums of both hand-offs are in ``runs/r20_handoff.txt``.
After the run, at the same build, ``make check-layout LEVEL=ndt_top`` passed
(widest channel 9.99 um) and ``tests/latency`` gave 15 and 18 cycles.

3. Notes
========

The command refuses ``--record`` in a release ("CI and releases compare
figures with the record; write it in a run of your own"). The first attempt
with both flags at 467c230 stopped there, and 1451087 runs ``--release``
alone. Its record check compares the main figures with ``runs/signoff.csv``,
which R16 and R19 wrote, and passed at both levels.

The clone had no lock folder beside it, so the partition's lock check did not
apply. ``signoff lock`` was run in the clone before the top's sign-off and
passed, and the top's lock check passed. The partition's release was run
again in the same build with the lock in place (R20b, 08:22 to 09:22 UTC,
``runs/r20b_part_release.txt``). It gave SIGNOFF PASS with 29 checks, lock
among them, and the same figures.

The drc check ran its deck on sampled windows, as the command draws them.
The timing views and the checks of macro paths rest on the SRAMs' typical
views, which the command marks as estimates.
