.. ===========================================================================
.. r21_release.rst
.. Release 1.0.1: gate-level time-outs and release runs of 7a79560
.. ===========================================================================

==========================================================
R21: release 1.0.1, gate-level time-outs and release runs
==========================================================

1. Reason
=========

Release 1.0 (1451087, run R20) passed on the build machine, but one ``make
signoff`` on a fresh clone of 8a6120d (the same design, layouts and
configuration) on another machine of the same kind (15 cores, 47 GB) failed
the partition's gatesim check (run R21a, not on this machine)::

   FAIL  gatesim      12 of 22 items passed, 6034 s
           fail final/test=stall,seed=7: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
           fail final/test=reset_core: fails from seed1, seed2, seed3, ones: not run, since test=stall,seed=7.seed1 had timed out
           ... (the eight runs after it: not run, for the same reason)

Every other figure of the partition matched R20. There, the final-netlist
``test=workload`` run took 605 s for 88 us (145 ns/s, four runs side by side),
so ``test=stall,seed=7``, which simulates 202 us, needs about 23 minutes
against the command's limit of 20 minutes for each final-netlist run. The
verdict turned on the machine's speed.

2. Cause and fix
================

The gate-level runs were measured first (R21b,
``runs/r21b_gatesim_times.txt``): ``signoff run --only gatesim -j 4`` on both
levels, side by side, with every run's wall time and simulated time read from
the simulator's report line of its log. The longest run at both levels is
``test=stall,seed=7`` (202 us). The following table gives its wall time on
each final netlist in every run that measured it.

==========================  ==========================  =====================
Run                         ``ndt_part`` final netlist  ``ndt_top`` final
==========================  ==========================  =====================
R21b, gatesim alone         296 to 341 s                127 to 132 s
R21c, whole sign-off        255 to 288 s                118 to 125 s
R21d, whole sign-off        480 to 580 s                152 to 157 s
R21a, whole sign-off        about 1393 s (from 145      about 607 s (4.6 times
                            ns/s; timed out at 1200 s)  R21b, estimated)
==========================  ==========================  =====================

The fix is the command's own setting for a large design, ``patience``, which
multiplies every tool's time-out: 3 in ``signoff/ndt_part.toml`` (3600 s a
run, 2.6 times R21a's 1393 s) and 2 in ``signoff/ndt_top.toml`` (2400 s, four
times the estimate of 607 s). Each file's comment derives the value from
these times. No test case, bench, RTL, constraint or layout changed. A new
step of ``make signoff``, ``gate-level run times`` (``make gatesim-times``,
``scripts/gatesim_times.py``), reads every gate-level run's log of the
sign-off run and fails when a run is missing, its log has no report line, or
it took more than half its limit; ``make test-gatesim-times`` in CI shows it
failing on three bad inputs.

The only own check with a time-out of its own is the scan shift simulation
(``scripts/scan_shift.py``, 3600 s): the whole ``make scan-shift`` took 25 s
on R21b's build, so it keeps its limit.

3. What ran
===========

Two release runs of 7a79560 started, each ``make signoff`` on a fresh clone
with an empty build folder, an empty ``HOME`` and ``env -i``, and the lock
folder beside the clone, so that the lock check applied at both levels. The
sign-off command ran with ``--release`` on each level. Neither ended.

* R21c, from 18:50 UTC on 2026-12-23, on the machine of R21b: the machine
  was shut down during the top's sign-off, at about 21:40. Its build folder
  went with it, so its figures here are those read from its logs during the
  run.
* R21d, from 21:37 UTC on 2026-12-23, on another machine of the same kind:
  stopped at 02:56 UTC on 2026-12-24, during the top's sign-off,
  because the run's remaining time was longer than the time left on the
  machine. The partition's sign-off had taken 6852 s (R20: 3662 s), and the
  top's, started at 23:50, had run 11,160 s, with its drc check through about 232 of its
  632 windows (R20 ended the top's whole sign-off at 9865 s).

4. Results
==========

Both runs gave SIGNOFF PASS at ``ndt_part`` with 29 checks, lock and record
among them, and the figures of R20: setup +22.6 ps at SS, hold +9.8 ps at FF,
power 90.128 mW, IR drop 0.219% on VDD and 0.298% on VSS, coverage 99.55% of
lines and 98.82% of branches, mutants 28 of 30 and 19 of 20, drc on 108 of 540
windows, 53,587 synthesized cells, record 17 of 17 within 2%.

.. code-block:: text

   SIGNOFF PASS ndt_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In R21d the partition's sign-off took 6852 s (R20: 3662 s), and its gatesim
check passed 22 of 22; the slowest gate-level run took 579.5 s of its 3600 s
(margin 6.2, ``runs/r21d_gatesim_times.txt``).

The top's sign-off in R21d had passed 24 checks when the run was stopped,
and none had failed: lock, size, structure, design, equiv, bench, coverage,
placement, rtl, gatesim (22 of 22), crossings, grid, mutants, parasitics,
electrical, slack (45 of 45), corners, lvs, macros, power, exceptions,
constrained, clocks and sdc. Its ir, routing and drc checks had not ended,
and levels, goals and record come after them. The own steps of ``make
signoff`` did not run. In R21c the top had passed lock through power and
gatesim (22 of 22) before the machine was shut down.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 2192 s
   PASS  slack        45 of 45 items passed, 6644 s
   PASS  lvs          7 of 7 items passed, 7416 s
   PASS  sdc          22 of 22 items passed, 10141 s

R21d's build rebuilt the layouts of R20: the final netlist, LEF, the Liberty
views of the three corners and the SPEF of the three corners of both levels
have the SHA-256 sums of ``runs/r20_handoff.txt``. The GDS files differ from
R20's sums; they carry their time of writing, and were not compared further.

5. What stays open
==================

Release 1.0.1 is not made: no ``make signoff`` of 7a79560 has ended, so the
top's sign-off under the release bars and the own steps after it have not
run to a verdict on this commit. At R21c's pace the whole
run takes about four and a half hours (the partition's build and sign-off in
80 minutes, the top's sign-off in about 2.75 hours as in R20, the own steps
after it); at R21d's, the partition took 1.9 hours and the top's drc check
alone ran three windows at a time at about 90 windows an hour. The release of
1.0.1 waits for one ``make signoff`` of 7a79560 that ends with SIGNOFF PASS
at both levels and every own step passing; until then release 1.0 (R20)
stands.

R22 (``runs/r22_release.rst``) made release 1.0.1 at f5c61c5, which gives the
sign-off command 12 cores.
