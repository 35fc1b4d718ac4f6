.. ===========================================================================
.. r02_part_paths.rst
.. Partition long paths found at placement
.. ===========================================================================

==========================================
R02 and R03 Partition paths at placement
==========================================

R02 placed the partition of commit 1dec5c1 with 20 scan chains (``make
place-report LEVEL=ndt_part THREADS=4``). Setup at SS in the func mode closed
to -23.6 ps after repair, inside the -43 ps target of this stage, but the
paths before repair showed three RTL stages far too long:

.. code-block:: text

   Startpoint: u_moment.entry_q[42]$_DFFE_PP_
   Endpoint:   u_moment.out_delta_q[136]$_DFFE_PP_
   ...
     30.01  419.47 v _071510_/Y (MAJx2_ASAP7_75t_SL)

The worst paths before repair were the six offset products of ``ndt_moment``
in one cycle (-373 ps), the drain's bank multiplexer followed by its beat
multiplexer into ``drn_data`` (-283 ps), and the data macro enables that waited
for the bank's issue decision (-17 ps in another trial). Repair closed them by
sizing and buffering, which leaves no margin for the clock tree and routing.

The fix was in the RTL (commit 5b00e2a). The products now take a carry-save
stage and a final add, the drain registers the selected bin image before the
beat multiplexer, and every pending candidate enables the macro read from
flops. The partition latency rose from 8 to 9 cycles at the home slot, which
is its budget, and the whole-block latency measured by ``tests/latency`` is 15
cycles at the home slot and 18 at slot+3 for an east partition.

The following table compares the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02 (1dec5c1)
     - R03 (5b00e2a)
   * - Synthesized instances
     - 51,179
     - 53,603
   * - Flops
     - 16,658
     - 17,432
   * - Placed cells
     - 99,492
     - 105,980
   * - Core (um)
     - 260.7 x 186.3
     - 263.3 x 188.2
   * - Utilization (cells, taps and macros)
     - 65.92%
     - 65.94%
   * - WNS before repair (ps)
     - -372.9
     - -202.4
   * - WNS placed (ps)
     - -23.6
     - +10.4
   * - WNS at global route (ps)
     - -25.3
     - +12.2
   * - Overflow markers
     - 0
     - 0

Hold is not judged before the clock tree. The placed cell count nearly doubles
the synthesized count, because repair buffers every net to the 60 ps
transition limit at SS.
