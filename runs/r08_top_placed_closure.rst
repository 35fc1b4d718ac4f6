.. ===========================================================================
.. r08_top_placed_closure.rst
.. Top placement closed at the slow corner
.. ===========================================================================

==========================================
R08 Top placement closed at the slow corner
==========================================

R06 left the top at -204.0 ps. Its worst end took the east strip's reset
(``east_rst_n``) through 22 buffers across the strip and then back along the
channel to the status stage of a west partition. The repair log of R06 showed
why the other ends stayed open as well:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   The target was taken to be out of reach: at the pace of the first steps
   over 10 % of the period would stay missed. Fewer steps were taken.

One end far out of reach therefore held the finalize unit's divider and
multipliers at -125 ps and -89 ps. Each round of R08 was judged on the full
design at placement (``make place-report image check-layout LEVEL=ndt_top
THREADS=4``).

Round R08a moved the status links off the east reset. Each partition's
status now leaves through a register beside its ``sts_`` pins, which also
makes a copy of the partition reset, and that copy travels with the data to
a middle stage and to the collector, as in the channel pipes. Every pipe
stage's reset flop was put into the placement window of the stage before it,
and the core reset synchronizer into a window at the crossing of the
channels. The reset paths all met, but the run ended at -248.1 ps: the repair
again stopped early, now on the divider and on a chain whose last flop lay
in the channel while its scan output sat on the die's north edge.

Round R08b barred the kit's full adder (``FAx1``) from the top, whose
carry-save stages had a full adder of about 50 ps on each step, let the
repair close every end within reach, and passed each scan output through an
AND gate with ``scan_en``, which holds the port low in the functional mode so
that no functional flop has a path to it. It placed at -17.7 ps, but by
mistake the partition chains had been gated too. With only the top's own 20
chains gated (R08c) the result fell to -276.3 ps on a new worst path, from
CONFIG in the register block at the south end of the east strip to the
ingress in the west strip, about 780 um in one core cycle.

R08 placed the four CONFIG flops in the window at the crossing. The register
block writes and reads them in a register clock cycle of 1,739 ps, and the
ingress reads them in one core cycle from less than 300 um. The repair then
closed every end:

.. code-block:: text

   Work on ends within reach took -0.58 % of area: 1 endpoints miss (159 before).
   setup wns ps (placed)                  19.6
   setup tns ps (placed)                   0.0
   setup wns ps (global route)           -23.3

The following table gives the main figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (f44593b)
     - R08a
     - R08c
     - R08 (b03d879)
   * - WNS placed (ps)
     - -204.0
     - -248.1
     - -276.3
     - +19.6
   * - TNS placed (ps)
     - -6,510.2
     - -19,239.4
     - -13,183.0
     - 0.0
   * - WNS at global route (ps)
     - -231.4
     - -172.9
     - n/a
     - -23.3
   * - Placed cells
     - 107,576
     - 111,204
     - n/a
     - 107,064
   * - Synthesized instances
     - 56,901
     - 57,215
     - 59,803
     - 59,803
   * - SLVT share
     - 9.8%
     - 9.6%
     - 5.3%
     - 8.1%
   * - Overflow markers
     - 0
     - 0
     - 0
     - 0

The results repeat exactly at four threads (R08 was run twice). Results moved
by up to 250 ps between rounds that changed little, because the repair gives
up on everything once one end looks out of reach. Every long hop of the top
is now held by a placement window, so the next such end should show up as
one path rather than as a spread of misses.

Not run: clock tree, routing and sign-off of this placement. The figures rest
on the partition's placed abstract and the typical-only SRAM views, so they
are estimates. The bench passed its 11 runs on the RTL of b03d879
(``tests/bench/run.sh``); the latency test was not rerun, since the partition
RTL did not change.
