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
       in the first cycle after it, and a test-mode core reset.
   * - ``test=reset_reg``
     - Register reset alone in mid-frame, CONFIG written during a frame and during
       finalization, an access in the first cycle after the reset.
   * - ``test=dr1``
     - DR-1 both forms with gaps of 0, 1 and 2 cycles, and dropped points met by
       probes of their slots (case ``dr1_window``).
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

All eleven runs take about 11 s of simulation together (``tests/bench/run.sh``).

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

The sign-off command's mutant check catches 28 of 30 mutants in the full draw and
18 of 20 in the control draw. The four survivors were each given a directed test
and then judged unable to change any output at the ports, for the following
reasons.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``ndt_frame.sv``, bit 0 of the full-drop sum stuck at 1 in its zero test
     - The test enables only the FULL_DROPS counter, which then adds a sum of zero.
       The interrupt cause uses its own compare.
   * - ``ndt_bank.sv``, bit 27 of a reserved key stuck at 1
     - Flipping key bit 27 moves the hash by 0x85C3, whose partition bits are 11,
       so the two keys never share a bank.
   * - ``ndt_bank.sv``, probe interaction forced beyond the four-slot window
     - A point of a far window only waits behind a replay, which changes timing
       inside the bank but no bin.
   * - ``ndt_bank.sv``, the write stage without reset
     - Every reset starts the 256-cycle clear, which has priority over that stage
       on the macro ports, and the stage reloads from a reset register one cycle
       later.

4. Known gaps
=============

The following items are not covered or not measured:

* Counter wrap at 2\ :sup:`32` is not run.
* ``scan_out`` is not checked by the testbench; scan shift through every chain
  is a separate simulation of the final netlist, not yet written.
* Bank-level cycle timing is not specified at the ports, so no test holds it.
* The four-state simulation of control outputs after reset has run only on the
  partition unit tests and the latency test, not as its own check.
* The extra macro reads that the bank issues for every pending candidate cost
  power, which is not yet measured.
