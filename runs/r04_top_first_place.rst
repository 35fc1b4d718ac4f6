.. ===========================================================================
.. r04_top_first_place.rst
.. First full-size placement of the top level
.. ===========================================================================

=====================================
R04 First placement of the top level
=====================================

The top was placed at full size with the partition's abstract (``make
place-report image LEVEL=ndt_top THREADS=4`` on the RTL of 5b00e2a, with the
top's chain count at 20). The die came out at 678.24 x 399.06 um, against the
plan's 594 x 366 um, because the partition outline grew to 264.33 x 189.27 um
and the east strip had to hold the finalize unit's 10,800 flops at a sane
density (98.4 um wide). Setup at SS in the func mode missed by far:

.. code-block:: text

   setup wns ps (placed)            -2379.0
   setup tns ps (placed)         -1601641.0
   overflow markers (global route)   20000

The worst paths crossed the die in one cycle or ran from a unit output into a
wide register file:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``u_final.u_div.stage_q`` to ``u_final.ring`` (373 endpoints)
     - -2,379
   * - ``u_part3/scan_out`` to ``scan_out``, flow mode at the core period
     - -1,981
   * - ``u_frame.frame_shift`` (south-east corner) to ``u_quant`` (west strip)
     - -1,538
   * - ``u_part2/sts_*`` to ``u_frame``
     - about -1,475
   * - ``u_part2/drn_data`` to its first channel stage
     - -1,325

Three placement changes were judged on the way, each at full size: a window for
each channel pipeline stage in place of one channel region took the WNS from
-8,744 to -3,090 ps and the overflow from 17,632 to 8,721 markers, a wider east
strip (76 to 102 um) from -8,901 to -6,889 ps, and a soft blockage on the
vertical channel from -4,366 to -2,379 ps. Results moved by 1 to 2 ns on small
input changes, which pointed at structure rather than settings.

The fix went into the RTL (commit 1feafaa): the ingress keeps its own frame
shift copy loaded on the same first-beat condition, partition status and
ingress events travel in register stages, the core reset drives seven regional
copies, and every finalize unit result is registered, with the operands
prefetched one cycle early so the ring (now eleven contexts) keeps the same
123-instruction program. The synthesis estimate of the top moved from -382 to
-252 ps unrepaired. The scan ports are shift-mode paths and are constrained for
the flow accordingly. The top's placement after these changes is recorded in
the next top run.
