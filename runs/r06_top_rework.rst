.. ===========================================================================
.. r06_top_rework.rst
.. Top placement after the floorplan and RTL rework
.. ===========================================================================

===============================================
R06 Top placement after the floorplan rework
===============================================

After R04 the top was reworked in three rounds, each judged at placement on the
full design (``make place-report image check-layout LEVEL=ndt_top THREADS=4``).

The floorplan round (commit 7b111cc) gave the east units a square block at half
density beside the staging column, which widened the die to 753.4 um, left the
scan and test enables open until after global placement, gave every constant its
own tie cell, kept each pipeline stage and its gates in a window along the
channel, and added setup repair. Overflow fell from 20,000 markers to 0. The RTL
rounds (commits 1feafaa, a59a9f1 and da6e59c) registered every control signal
that crossed the die, let each channel pipe's reset travel with its data, split
the finalize multiplier and divider stages, and made the channel pipes load their
payload on every edge, because the payload enable had fanned out from a partition
pin through 20 buffers:

.. code-block:: text

   0.00    0.00 ^ u_part0/clk_core (ndt_part)
 166.01  166.01 v u_part0/drn_valid (ndt_part)
   ...   (20 buffers, one inverter)
  50.54 1225.77 ^ _073239_/Y (AO32x1_ASAP7_75t_R)
        -424.75   slack (VIOLATED)

The partitions' timing views keep their scan arcs for the shift mode, so in the
functional mode the paths into and out of the partition scan pins are cut, with
the reason in the SDC; they had set the WNS at -1,049 ps in that mode. The functional mode keeps a
token 50 ps outside delay on the scan ports (f44593b), since the sign-off command
wants every port's maximum delay above zero.

The following table gives the figures of the main runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - After the floorplan round
     - R06 (f44593b)
   * - Die (um)
     - 678.2 x 399.1
     - 753.0 x 399.1
     - 753.4 x 399.1
   * - Placed cells
     - 122,976
     - 106,191
     - 107,576
   * - SLVT share
     - 22.3%
     - 9.5%
     - 9.8%
   * - WNS placed (ps)
     - -2,379
     - -789.1
     - -204.0
   * - TNS placed (ps)
     - -1,601,641
     - -94,571
     - -6,510.2
   * - Overflow markers
     - 20,000
     - 0
     - 0

R06 still misses the -43 ps aim. Its worst paths are one-cycle hops of about
400 um with a reset gate or a register placed away from the line between its ends:
``east_rst_n`` to ``g_status[2].u_east_pipe`` (-204 ps) and the finalize divider's
stage 1 to stage 2 (-125 ps). A further round that added a second level to the
reset tree, a second status stage and a two-register CONFIG copy made it worse
(-439.5 ps), because the placer left the new registers beside one end of each hop;
it was reverted. Such hops need the new registers held in windows at the middle
of each hop, as the channel pipe stages already are.

Not run: clock tree, routing and sign-off of the top. The figures rest on the
partition's placed abstract and the typical-only SRAM views, so they are
estimates.
