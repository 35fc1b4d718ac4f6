.. ===========================================================================
.. verification.rst
.. Testbench, own tests and their known gaps
.. ===========================================================================

===============================
Germander-NDT verification
===============================

1. Testbench
============

The top-level testbench (``tb/ndt_tb.sv``) is self-checking and runs in the
sign-off command's Verilator build with ``ndt_top`` as its only instance. Every
record beat and every counter is compared with the generated cases of the
reference model (``model/gen_cases.py``, files in ``tests/cases``). The
following table lists its runs and what each covers.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - Eight-sensor frame of 10,240 beats filling 77.9% of the bins, then a
       second frame at another voxel size. Prints ``points_per_kcycle`` and
       ``finalize_cycles_per_voxel``.
   * - ``test=stall +seed=7``
     - The workload with random gaps and record stalls, one-bank bursts into
       partitions 2 and 3 that back up their queues, and a 12,000-cycle record
       stall released one packet at a time.
   * - ``test=reset_core``
     - Core reset alone in mid-traffic and mid-drain, a point and a register read
       in the first cycle after it, a test-mode core reset, and the shortest core
       reset (a pin pulse between two clock edges) cutting a stream into
       partitions 0 and 1, followed by a burst that keeps the receiving FIFO full.
       Then the shortest core reset while points, skipped and out-of-range beats
       stream at full rate, with each kind and with a frame's last beat in each
       of the cycles before the reset acts, the source offering beats until
       ``pt_tready`` falls; once ``pt_tready`` is back, every counter,
       IRQ_STATUS 3:0 and STATUS must read as after any core reset. The run
       prints the core cycles from the pin's rise to ``pt_tready``. With
       ``+time_test_mode`` (RTL only, since ``test_mode`` opens every clock
       gate of a netlist) it also times the release with ``test_mode`` held
       high.
   * - ``test=reset_reg``
     - Register reset alone in mid-frame, CONFIG written during a frame and during
       finalization, an access in the first cycle after the reset.
   * - ``test=dr1``
     - DR-1 both forms with gaps of 0, 1 and 2 cycles, dropped points met by
       probes of their slots (case ``dr1_window``), and three points in every bank
       whose windows overlap and need retries, placed in arrival order (case
       ``probe_order``, checked against an in-bench model of the probe rules).
   * - ``test=dr2``
     - Bins cleared after reset and after a core reset in mid-frame; exact
       interrupt status with no drops.
   * - ``test=dr3``
     - Index range at shifts 0, 9 and 11, refused CONFIG writes.
   * - ``test=dr4``
     - Identical, collinear and planar voxels (floor flag, clamp).
   * - ``test=dr9``
     - 1,000 beats back to back against the counters, single drops, a clear swept
       against a cause set in every core cycle.
   * - ``test=csr``
     - Every register, byte strobes, unmapped offsets, one read and one write in
       one cycle, counters read while counting.
   * - ``test=frame_end``
     - A frame whose last beat is out of range, one whose last beat is skipped, and
       three frames at different sizes.

All eleven runs take about 8 s of simulation together (``tests/bench/run.sh``).

The sign-off command runs each of them on the synthesized and on the final
netlist, from three random starts and from all ones: 88 gate-level runs a
level, as many side by side as the command has cores (12 in
``make signoff``, 4 in R21a to R21d). The longest, ``test=stall,seed=7``, simulates
202 us. In a gate-level run alone on the build machine (R21b) it took 296 to
341 s on the partition's final netlist and 127 to 132 s on the top's, against
the command's limit of 20 minutes a run. A whole sign-off on a slower machine
of the same kind ran the partition's final netlist at 145 ns/s (R21a), where
that run needs about 23 minutes and timed out. The configurations therefore
raise every time-out by their ``patience``, 3 in the partition and 2 at the
top, and ``make gatesim-times``, a step of ``make signoff``, fails when a run
takes more than half its limit. In the whole sign-off R21d, on another
machine, the slowest run took 579.5 s of its 3600 s
(``runs/r21_release.rst``, ``runs/r21d_gatesim_times.txt``).

2. Own tests
============

The following table lists the project's own tests beside the sign-off checks.

.. list-table::
   :header-rows: 1

   * - Test
     - Contents
   * - ``model/test_model.py``
     - Hand-worked voxel, float64 eigen solve within 1e-4, rounding of every FP32
       operation against binary64 then rounding.
   * - ``tests/latency``
     - Point accepted to data macro written, uncontended: 13 and 16 cycles (west
       partition, home slot and slot+3), 15 and 18 (east). Fails above 18.
   * - ``tests/part``
     - Partition unit tests against a sequential reference: clear, DR-1, repeats,
       probes, saturation at 65,535, drain, credits, latency, rate.
   * - ``tests/top``
     - Quantizer, hash, queue, registers, reset synchronizer, staging and the top
       with a stand-in finalize unit.
   * - ``tests/final``
     - Each FP32 unit on more than 100,000 vectors, and the finalize unit on 2,400
       bins against the model.
   * - ``tests/auto``
     - The automotive set-up script fails on a looser or unreadable kit value.
   * - ``make test-check-layout``
     - The placed-design check fails on each of six edited layouts.
   * - ``make test-clock-layers``
     - The clock layer check fails with the allowed layers narrowed to M6.
   * - ``make test-gatesim-times``
     - The gate-level run-time check fails on a run over half its time-out, a
       log without its simulator report and a missing run.

Each was seen to fail on a broken input.

3. Mutants
==========

3.1 Score
---------

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic from the RTL, and the bench must catch 26 and 14 of them. The
RTL is frozen, so the function run below drew the same mutants as R13. The
following table gives the score of the top's runs.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - R13, whole run (``runs/r13_top_signoff.txt``)
     - 28 of 30, 2 set aside
     - 18 of 20, 1 proved equivalent
     - 4, 29, 102, 104
   * - Function run of 2026-12-23 (``signoff run signoff/ndt_top.toml --only
       bench,mutants,coverage``, folder ``build/fn``, record
       ``runs/r17_top_function.txt``)
     - 28 of 30 (93.3%), 2 set aside
     - 18 of 20 (90.0%), 1 proved equivalent
     - 4, 29, 102, 104

The function run passed all eleven bench runs (``points_per_kcycle`` 1000,
``finalize_cycles_per_voxel`` 123) and covered 98.8% of the lines and 98.0%
of the branches.

3.2 Survivors of the top
------------------------

None of the four survivors can change a record, a counter or a cause at the
ports, and only mutant 102 can move a handshake in time, by a few cycles that
the specification leaves free. Each is therefore answered by the reason below
and not by a new test. Each was also applied to a copy of the RTL outside the repository,
on which all eleven runs passed with the cycle counts of the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - 4, ``ndt_frame.sv:141``, bit 0 of ``full_sum`` stuck at 1 in the
       ``full_sum != 0`` that enables FULL_DROPS
     - The counter then also adds a sum of zero, which leaves it as it was. The
       FULL_DROP cause has its own compare, which the mutant leaves alone. The
       equivalence checker proves ``ndt_frame`` with the mutant, synthesized,
       equal to the RTL of the module.
   * - 29, ``ndt_bank.sv:411``, bit 27 of ``reserved_key`` stuck at 1 where it
       comes from the two oldest table entries (``u_part2``, bank 1)
     - The bit matters only where a probe meets a slot that the table holds and
       the two keys differ in bit 27 alone or not at all. Every point in the
       table was in flight when the probing point, or the head of its probe
       chain, was issued, so a point of the same key would have followed it and
       made no probe. The CRC is linear, so two keys that differ in bit 27
       alone have hashes that differ by 0x85C3, whose partition bits are 11,
       and they never reach one bank.
   * - 102, ``ndt_bank.sv:438``, ``window_distance <= 3`` stuck at 1 in
       ``probe_interacts`` (``u_part1``, bank 3)
     - On every retry the bank then withdraws the point behind it, where
       section 5.1 of the specification withdraws it only when the two share
       the key or the probe window. Two windows at least four slots apart
       share no slot, so their order changes no bin, drop or count, and only
       the bank's cycle timing moves. The specification does not fix that
       timing, so a test that held it would be taken from the RTL.
   * - 104, ``ndt_bank.sv:573``, ``wr_write_q`` without reset (``u_part0``,
       bank 0)
     - At the first reset edge the flag takes the accumulate stage's last
       value, and at the next edge it takes ``acc_valid_q``, which the reset
       has cleared. In the one cycle in which it may be 1, the post-reset
       clear holds the macro ports and keeps the bank from issuing. A
       sequential proof of ``ndt_bank`` with and without the mutant, with the
       macros cut at their pins, finds the two equal.

The bench reaches the changed logic of three of the four. Mutant 4 acts in
every cycle. On the copies, mutant 102 withdrew 24 points that the RTL lets go
on, in ``test=workload``, ``test=stall`` and ``test=dr1``, and mutant 104 left
its flag high for one cycle in ``test=reset_core``. The key of mutant 29 never
met a probe in its bank. With bit 27 forced in every bank and at every table
entry, the forced key met a probe 180 times over the eleven runs and never
changed a match.

The proofs were run on copies of the RTL on 2026-12-22. The proof of
``ndt_frame`` holds for every power-up state of the mutant. For ``ndt_bank`` the
equivalence checker gave no answer, with or without the reset named, and ABC's
``dprove`` after signal correspondence found the two equal in 37 s, from a start
of zeros with the reset free in every cycle. Each proof reported a difference on
a deliberately wrong edit of the same module.

3.3 Survivors of the partition
------------------------------

The partition's whole run R12 (``runs/r12_part_signoff.txt``) left five
survivors. Two of them have since been given checks that fail on them, run on
the mutated bench build with the sign-off command's own run scripts. The other
three cannot change any value at the ports, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - 25, ``ndt_bank.sv``, bit 0 of a constant inverted in ``replay_home_q[1]``
     - Caught by case ``probe_order`` of ``test=dr1``: with the wrong home slot a
       later point takes the slot of an earlier one in retry, which is dropped.
   * - 92, ``ndt_part.sv``, ``reset_n`` stuck at 1 in the ``upd_credit`` reset
     - Caught by the shortest core reset of ``test=reset_core`` up to R22, when
       that reset lasted two cycles: the queue left the reset with 17 credits and
       overran the 16-entry receiving FIFO. Since a00b299 every reset lasts at
       least three cycles, and the mutant survives (R23). The register loads the
       FIFO's pop in every cycle; its last pulse from before the reset leaves it
       at the partition's first reset edge, which is the second edge of the
       top's reset. It enters the first stage of the credit pipe, or for a west
       partition the queue itself, and the top's reset clears both up to its
       third edge, so the pulse is never counted. From the partition's second
       reset edge on the register holds 0, because the FIFO is in reset. The mutant cannot change a value at the
       ports.
   * - 15, ``ndt_drain.sv``, bit 1 of ``bank_q`` stuck at 0 in the bank select
     - The clear of bank 2's bin also writes zeros into bank 0's bin at the same
       slot, which the same drain pass has already cleared, and the banks are idle
       while the drain runs.
   * - 17, ``ndt_bank.sv``, bit 0 of a constant inverted in the in-flight table
       reset
     - The table's two entries keep old values for one cycle after reset, and every
       reset starts the 256-cycle clear, during which the bank reads no entry.
   * - 99, ``ndt_bank.sv``, ``read_done_q`` stuck at 1
     - The result registers load in every cycle, and each value that is used is
       loaded at the same edge as before, since the macro model holds its output
       between reads.

4. Known gaps
=============

The following items are not covered or not measured:

* Counter wrap at 2\ :sup:`32` is not run.
* ``scan_out`` is not checked by the testbench. Scan shift through every chain
  is a separate simulation of the final netlists (``make scan-shift``).
* Bank-level cycle timing is not specified at the ports, so no test holds it.
* The new cases of ``test=dr1`` and ``test=reset_core`` have run in gate
  simulation of the top (whole run R13), not yet in a whole partition run.
* The extra macro reads that the bank issues for every pending candidate cost
  power, which is not yet measured.
