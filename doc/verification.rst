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

Each was seen to fail on a broken input.

3. Mutants
==========

The sign-off command's mutant check passed in the whole partition run R12
(``runs/r12_part_signoff.txt``) with five survivors. Two of them have since
been given checks that fail on them, run on the mutated bench build with the
sign-off command's own run scripts. The other three cannot change any value at
the ports, for the reasons below. The top's whole run R13 drew
another set with the new checks in and passed. Its four survivors are those of
the earlier draw below (``runs/r13_top_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - 25, ``ndt_bank.sv``, bit 0 of a constant inverted in ``replay_home_q[1]``
     - Caught by case ``probe_order`` of ``test=dr1``: with the wrong home slot a
       later point takes the slot of an earlier one in retry, which is dropped.
   * - 92, ``ndt_part.sv``, ``reset_n`` stuck at 1 in the ``upd_credit`` reset
     - Caught by the shortest core reset of ``test=reset_core``: the queue leaves
       the reset with 17 credits and overruns the 16-entry receiving FIFO.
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

An earlier draw left four survivors, each judged unable to change any output:
bit 0 of the full-drop sum in ``ndt_frame.sv`` (only a zero sum is added), bit
27 of a reserved key in ``ndt_bank.sv`` (the two keys never share a bank), the
probe interaction beyond the four-slot window (timing inside the bank only) and
the write stage without reset (the clear has priority over it after reset).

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
