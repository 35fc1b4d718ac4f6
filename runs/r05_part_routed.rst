.. ===========================================================================
.. r05_part_routed.rst
.. Partition through clock tree, routing and GDS
.. ===========================================================================

===================================
R05 Partition routed to GDS
===================================

The partition of commit 5b00e2a was taken from synthesis to GDS with the stages
of commit 2d46ff6 (``make finish check-clock-layers route-report LEVEL=ndt_part
THREADS=4``, 3 min 40 s in all). The routed report, extracted and timed with the
func SDC, each corner in its own session:

.. code-block:: text

   placed cells                               111608
   cell area um2                             15084.7
   utilization %                                67.8
   setup wns ps (slow)                          18.0
   hold wns ps (slow)                           23.6
   hold wns ps (fast)                            9.8
   overflow markers                                0
   router drc markers                              0
   clock wire um M5                           4707.1
   clock wire um M6                           4323.9
   clock layer check                            PASS

The sign-off command's slack, electrical, clocks, routing and placement checks
passed on the final DEF (``signoff run signoff/ndt_part.toml --only
slack,electrical,clocks,routing,placement,antenna -j 4``): setup +20.8 ps, hold
+9.9 ps at FF, clock skew 19.8 ps, port skew 6.5 ps, clock slew 19.3 ps, no
router violation. The kit has no antenna rules, so that check had nothing to
judge.

Five problems were found and fixed on the way. The following table lists them
in order.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - Setup -48 ps after the tree at the clock gates' test enables
     - the flow timed ``test_mode`` and ``scan_en`` as functional data
     - a setup false path from both, in the flow's mode only, with its reason
   * - Detailed routing stopped at once (DRT-0073): 3,076 SRAM pins without an
       access point
     - the SRAMs' M4 pins lay off the routing tracks
     - SRAM rows snapped to the 2.16 um track period
   * - Two M4 spacing markers between back-to-back SRAMs 0.02 um apart
     - no gap between the columns of neighbouring banks
     - a column gap of at least 0.216 um
   * - 2,200 of 8,164 um of upper clock wire on M2 to M4
     - the router's clock layer range did not hold nets below clock gates
     - the router's own per-net layer range on every upper clock net
   * - 84 ps at the SRAM clock pins at SS, above the 40 ps limit
     - BUFx4f leaves with a long branch net
     - BUFx16f leaves placed halfway between sibling and pin, the tree aiming
       at 36 ps on clock paths

Not run on this layout: the sign-off command's lock, design, bench, gate
simulation, grid, power, IR, DRC, LVS and equivalence checks, which the first
whole sign-off run covers.
