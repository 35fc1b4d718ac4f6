.. ===========================================================================
.. r09_frozen_outline.rst
.. Runs R09 and R10: frozen outline, routed partition, top clock tree
.. ===========================================================================

========================================================
R09 and R10: frozen outline, top clock tree
========================================================

1. What ran
===========

At commit 031824b and its successors, with 8 threads for every layout stage:

* ``make abstract LEVEL=ndt_part THREADS=8``: the partition from synthesis to
  its routed database and the views of each corner, on the frozen outline of
  266.976 x 190.620 um (``flow/settings/ndt_part.tcl`` gives the
  derivation from run R05; the floorplan snapped the width to the tile
  grid).
* ``make place-report image check-layout LEVEL=ndt_top THREADS=8``: the top
  on the routed partition's abstract (run R09).
* ``make finish LEVEL=ndt_top THREADS=8``: stopped at global route.
* ``signoff run signoff/ndt_part.toml -j 4`` on the routed partition (run
  R10).

2. Figures
==========

Partition (``build/ndt_part/reports``): synthesis 53,603 instances; tree
stage setup +28.8 ps, hold +6.1 ps; global route 0 overflow markers, setup
+12.3 ps, hold +8.8 ps; detailed route 0 DRC markers, 0 antenna violations,
0 wiring faults; 588,483 instances in the final database with fill.
Clock insertion delay in the views: 260.7 to 285.5 ps at SS and 191.5 ps at
most at FF, from the ``max_clock_tree_path`` tables.

Top (``build/ndt_top/reports``):

=================================  =========================
Figure                             R09
=================================  =========================
die                                762.480 x 403.920 um
placed cells                       108,215
SLVT share                         6.30 %
setup WNS placed (SS, func)        +49.2 ps, TNS 0
setup WNS on global routes         -6.6 ps (placed report)
check-layout                       all PASS
tree stage setup WNS               -7.0 ps
tree stage hold WNS                -41.7 ps (3,219 hold buffers)
register mean clock arrival        791.8 ps SS, 445.8 ps FF
partition pins against target      -3.1 to +34.0 ps SS, +41.7 to +62.4 ps FF
global route                       70 overflow markers, stopped
=================================  =========================

Whole partition run R10: 25 checks passed, among them slack (36 of 36),
electrical, parasitics, corners, grid, equiv, placement, crossings and
mutants. drc and lvs failed because ``files.gds`` did not exist: the
``abstract`` target does not merge the GDS, which was written after the run
started. record is open.

3. Diagnosis
============

The overflow lies in the east mouth of the horizontal channel, at x 580 to
582 um, y 196.6 to 199 um, where the channel meets the east block. Its nets
are the gated clock nets of the east block's clock gates
(``clknet_0__0199*``) and repair buffers. The partition pins are balanced at
the slow corner only. The top's tree is 1.78 times slower at SS than at FF,
and the partition's own tree 1.49 times. The partition clocks therefore
arrive 42 to 62 ps late at FF. Hold repair against that skew put 3,219
buffers into the channels.

4. Next
=======

Balance the partition pins at both corners, SS early and FF late, so the
boundary hold sees about half the offset. Keep hold buffers out of the
channel mouth. Judge the next round at global route again.
