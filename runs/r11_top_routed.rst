.. ===========================================================================
.. r11_top_routed.rst
.. Run R11: the top from its clock tree to a routed GDS
.. ===========================================================================

============================================
R11: the top routed to GDS
============================================

1. What ran
===========

Each round rebuilt the top from the stage that its change touched, with 8
threads, on the routed partition of run R10 (``make place-report image
check-layout`` and ``make route finish gds route-report``, ``LEVEL=ndt_top
THREADS=8``). Rounds R11a to R11g were judged at global route and R11h to
R11k after routing. The committed flow is that of R11k.

2. Rounds
=========

The following table gives each round's change and result.

=====  =====================================================  =============================================
Round  Change                                                 Result
=====  =====================================================  =============================================
R09    (before) partition pins balanced at SS only            tree hold -41.7 ps, 70 overflow markers
R11a   SLVT tree, pins balanced on the mean of SS and FF,     pins within 8 ps at both corners, 8 overflow
       clock buffers joined to their loads' group             markers at the channel mouth
R11b   data buffers joined by their loads too (placement)     placed WNS -105.7 ps: an inverter drawn 400 um
R11c   channels snapped down to 9.72 and 9.99 um              46 markers in the gaps between pipe windows
R11d   partitions keep 0.54 um of keep-out, not 2 um          233 markers at the channel mouth
R11e   data buffers join only with source and loads in one    41 markers at the mouth, about 750 buffers in
       group                                                  the last 20 um of the channel
R11f   no rows in the last 12 um of the channel               0 markers, routed, 0 DRC; 266 slew misses, 53
                                                              of them on clock nets; -2.7 ps in func
R11g   clock gates join their registers' group, clock         149 markers, 480 buffers heaped just west of
       buffers join by source and loads                       the cut rows
R11h   collector region moved 12 um east behind a soft        0 markers, routed, 0 DRC; 197 clock slew
       blockage                                               misses (91 clock gate outputs)
R11i   clock gates sized to ICGx3, tree aims 24 ps, smaller   4 clock slew misses on the trunk
       partition and SRAM leaves
R11j   tree buffers over 26 ps sized up after the taps        2 clock slew misses; -17.1 ps in func on
                                                              rec_tready against +6.7 ps in the ECO
R11k   ECO sizes the tree on extracted wires and aims 30 ps   see section 3
       higher for setup
=====  =====================================================  =============================================

3. Figures of R11k
==================

The following table gives the figures of the committed flow (round R11k),
from ``build/ndt_top/reports`` and the checks named.

=======================================  ==============================
Figure                                   R11k
=======================================  ==============================
die                                      762.048 x 403.650 um
channels                                 9.720 and 9.990 um
placed cells, placement                  105,993
setup WNS placed, SS func                +19.6 ps
register mean clock arrival              496.4 ps SS, 329.7 ps FF
partition pins against target            -3.8 to +0.1 ps SS,
                                         -7.4 to +1.5 ps FF
tree stage setup, hold                   +15.9 ps, +6.8 ps
clock pin slew at the tree stage         28.4 ps SS, 23.3 ps FF
global route                             0 overflow markers,
                                         setup +0.9 ps, hold +6.6 ps
detailed route                           0 DRC markers, 0 antenna
ECO (flow sessions)                      setup +11.5 ps, hold +6.5 ps,
                                         20 port buffers added
routed report, SS func                   setup -12.0 ps (one port path),
                                         hold +24.6 ps
routed report, FF func                   hold +9.0 ps
clock pins over 40 ps, flow report       2 (trunk, up to 52 ps), none in
                                         sign-off's electrical check
placed cells, final                      112,091
SLVT share (``check-slvt``)              8.25 %
flat timing (``check-flat-timing``)      setup SS +18.2 ps, hold SS
                                         +24.9 ps, hold FF +3.8 ps
scan shift (``scan-shift``)              100 of 100 top chains
equivalence (``equiv``)                  EQUIVALENT
=======================================  ==============================

4. Causes
=========

The partition's own tree is built from SLVT buffers, whose delay changes less
from SS to FF than that of the cells that the top's tree took by itself. With
the pins balanced at SS alone, the partitions' clocks came 42 to 62 ps late at
FF, and hold repair filled the channels with 3,219 buffers. Both trees now use
the same buffers, and each pin is balanced on the mean of its two offsets.

Every placement region in the top keeps all cells outside its group out.
Buffers that the tree builder and repair add join no group, so they were
legalized into the nearest free rows. For the collector's region these were
the east end of the horizontal channel, the only way between the array and
the east strip. Its leaf buffers, gate root buffers and the drain links'
repair chains took the tracks that the links need. The last 12 um of the
channel now hold no rows, the collector's region stands 12 um further east
behind a soft blockage, clock gates belong to their registers' region, and a
buffer joins a region only when its driver and all its loads lie there.

Clock gates came from synthesis at the smallest size and drove their tree
roots at 50 ps. The partition and SRAM taps loaded tree nets that were sized
without them. The gates are now sized up before the tree is built, and tree
buffers that drive a pin over the aim are sized up after the taps and again
in the ECO on extracted wires.

5. Not checked here
===================

The whole sign-off run of the top is recorded in ``r13_top_signoff.txt``. The
flow's own reports time the func mode only; the shift mode is timed by
sign-off.
