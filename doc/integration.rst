.. ===========================================================================
.. integration.rst
.. Integration notes for the SoC
.. ===========================================================================

=================================
Germander-NDT integration notes
=================================

1. Design
=========

Germander-NDT is integrated as one hard macro, ``ndt_top``, with a die of
762.048 x 403.650 um (run R14b). It holds the four hardened partitions ``ndt_part``
(268.056 x 191.700 um each) in a 2 x 2 array, the ingress strip at the west
edge and the finalize unit, record staging and registers in the east strip.
It has one supply pair (VDD, VSS), one clock input ``clk_core``, a register
clock made inside from ``clk_core`` and ``clk_reg_en``, one reset for each
clock domain and 100 scan chains. The ports, packets and registers are given
in the interface document, and the design and its derivations in the
specification. This document gives what the SoC needs to place, clock, reset,
test and supply the block, and what the hand-off holds.

Figures name the run that measured them, as recorded in ``runs/``. Both
levels of commit a00b299 are signed off by run R23, one ``make signoff``
with the sign-off command recording its figures (SIGNOFF PASS at both). It
is not a release: release 1.0.1 (f5c61c5, run R22) has the reset fault that
a00b299 mends (interface document, section 7.1). The partition's layout is
that of R20 and R22, byte for byte. Section 9 lists what is open.

2. Pins and port budgets
========================

2.1 Top pins
------------

The following table gives the signal pins of ``ndt_top`` by edge and layer,
as placed in the final layout of run R23 (read from its DEF).

=====  =====  ====  ================================================================
Edge   Layer  Pins  Ports
=====  =====  ====  ================================================================
West   M4     40    ``pt_tdata`` (37 bits), ``pt_tvalid``, ``pt_tready``, ``pt_tlast``
West   M6     27    ``pt_tdata`` (27 bits)
East   M4     72    ``rec_tdata`` (70 bits), ``rec_tready``, ``rec_tlast``
East   M6     59    ``rec_tdata`` (58 bits), ``rec_tvalid``
South  M5     60    ``csr_*`` (59 bits), ``irq``
South  M7     47    ``csr_*`` (47 bits)
North  M5     135   ``scan_in`` (66 bits), ``scan_out`` (66 bits), ``test_mode``,
                    ``rst_core_n``, ``clk_reg_en``
North  M7     71    ``clk_core``, ``rst_reg_n``, ``scan_en``, ``scan_in`` (34 bits),
                    ``scan_out`` (34 bits)
=====  =====  ====  ================================================================

The 511 signal pins lie on the die edge. The point and record pins stand in a
20 um window on the centre line of the horizontal channel (y = 191.9 to
211.8 um), and the ``csr_`` pins and ``irq`` below the east strip
(x = 583.3 to 756.8 um). On the north edge ``clk_core`` is at x = 308.4 um,
at the head of the vertical channel, beside ``scan_en``, ``test_mode`` and
``rst_core_n``. The 160 scan pins of the partition chains lie between
x = 278.4 and 338.3 um, and each of the 40 scan pins of the top's own chains
above the strip that holds the first or last flop of its chain (x = 9.9 to
754.5 um). ``clk_reg_en``
and ``rst_reg_n`` stand at x = 583.6 and 583.5 um, above the register block. VDD and
VSS are brought out on the M9 straps (section 6).

2.2 Partition pins
------------------

All 184 signal pins of ``ndt_part`` lie on its south edge on M5, and VDD and
VSS are brought out on its M8 straps. The following table gives the pin
groups as shares of the 268.056 um edge, from west to east, as
``flow/settings/ndt_part.tcl`` places them. The south row of partitions is
mirrored (MX), so every partition faces the horizontal channel.

=====  ============  ===================================================
Group  Share         Ports
=====  ============  ===================================================
upd    0.02 to 0.14  ``upd_valid``, ``upd_data``, ``upd_credit``
west   0.16 to 0.46  ``rst_n``, ``sts_*``
clock  0.49 to 0.51  ``clk_core``
test   0.54 to 0.84  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
drn    0.86 to 0.98  ``drn_valid``, ``drn_data``, ``drn_last``, ``drn_credit``
=====  ============  ===================================================

2.3 Port budgets
----------------

The modes are ``func`` and ``shift``. The following table gives the external
delay that each mode allows at the top's ports, in ps, counted from the mean
clock arrival at the block's registers. Every minimum delay is 0. Every input
is driven by ``BUFx4_ASAP7_75t_R`` and every port loads 4 fF, except the
``rec_`` ports at 10 fF.

=============================  ========  ==================================  ============
Ports                          Clock     ``func``                            ``shift``
=============================  ========  ==================================  ============
``pt_*``                       clk_core  350 input and output                350
``rec_*``                      clk_core  435 input and output                435
``csr_*``, ``irq``             clk_reg   780 input and output                780
``clk_reg_en``                 clk_core  300 input                           300
``rst_core_n``, ``rst_reg_n``  none      asynchronous, and 1739.13 inside    2000
                                         from the pin to its synchronizer
``scan_en``, ``test_mode``     clk_core  held 0, 50                          held 1, 2000
``scan_in``, ``scan_out``      clk_core  50, setup from ``scan_in`` cut      2000
=============================  ========  ==================================  ============

In ``func`` the SoC holds ``scan_in`` static and does not sample
``scan_out``. The top's own 20 chain outputs (bits 0 to 19) leave through an
AND gate with ``scan_en`` and are held low in ``func``, and bits 20 to 99
carry the partitions' chains. The mean clock
arrival at the top's registers was 559.2 ps after the ``clk_core`` pin at SS
and 369.1 ps at FF at the clock tree stage of run R23, and sign-off gave the
``clk_core`` arrival as 586.3 ps at SS (late, with the aging derate) and
386.5 ps at FF. The SoC's interface registers must be balanced against the
mean arrival for these budgets to hold.

Each port of ``ndt_part`` has a flop next to its pin on both sides of the
boundary, so every partition port has half the core period (434.8 ps) in
``func`` and 2500 ps in ``shift``, with the same driver and load.

3. Clocks
=========

3.1 Clock domains
-----------------

The following table gives the clocks of the block in each mode.

========  ==========================================  ==========  ==========  ==================
Clock     Source                                      ``func``    ``shift``   Edges of clk_core
========  ==========================================  ==========  ==========  ==================
clk_core  port ``clk_core``                           869.565 ps  5000 ps
clk_reg   output of the gate in ``u_clk_reg_gate``    1739.13 ps  5000 ps     1, 2, 5 (``func``),
                                                                              1, 2, 3 (``shift``)
========  ==========================================  ==========  ==========  ==================

The setup uncertainty is 3% of each period (26.1 ps on clk_core, 52.2 ps on
clk_reg, 150 ps in ``shift``) and the hold uncertainty 8 ps. The clock
transition limit is 40 ps at every corner.

3.2 Register clock gate
-----------------------

``clk_reg`` is the output of one ``ICGx1_ASAP7_75t_R`` integrated clock gate
in ``u_clk_reg_gate``, clocked by ``clk_core``. Its enable is the port
``clk_reg_en`` with no logic between, and its test enable is ``test_mode``.
The gate latches the enable while ``clk_core`` is low, so ``clk_reg_en`` must
be launched from a ``clk_core`` register of the SoC and arrive within 300 ps
of the rising edge that launches it. It then decides whether the next rising
edge passes. The SoC's clock controller asserts ``clk_reg_en`` in every
second core cycle, and the gate passes the high phase of the following
cycle, so ``clk_reg`` rises on every second rising edge of ``clk_core``
(575 MHz). The two clocks are synchronous, and paths between them are timed
over one core period with no synchronizer. In ``shift`` ``test_mode`` holds
the gate open, and ``clk_reg`` follows ``clk_core`` edge for edge.

3.3 Phase at the register port
------------------------------

The ``csr_`` ports and ``irq`` are timed against ``clk_reg``. The SoC must
therefore clock its AXI4-Lite master, or the bridge next to the block, on the
same phase, which is the core edges at which ``clk_reg`` rises. A clock gate
of its own on the same ``clk_reg_en`` gives that phase. Its inputs to the block must
arrive within 780 ps of such an edge. The block's outputs settle within
959.13 ps (1739.13 - 780) of the same edge, and the SoC captures them at the
next ``clk_reg`` edge. A master on the core edges between ``clk_reg`` pulses
would see half of that window, which is not timed.

4. Resets
=========

4.1 Sequencing
--------------

Each domain has an active-low reset pin, ``rst_core_n`` for ``clk_core`` and
``rst_reg_n`` for ``clk_reg``. Each pin is taken asynchronously by a
synchronizer in its own domain (two flops with asynchronous clear, then two
plain flops), whose output the logic uses as a timed synchronous reset. The
following table gives when each reset acts, from the interface document,
section 7.

==============  =================================================  ======================
Reset           Acts at                                            In ``test_mode``
==============  =================================================  ======================
``rst_core_n``  the 3rd ``clk_core`` edge after the pin falls,     the 2nd edge after
                and the top's logic runs again from the 6th edge   the pin falls or
                after the pin rises; each partition one core       rises, the pin
                cycle later                                        bypassing the
                                                                   synchronizer
``rst_reg_n``   the 2nd ``clk_reg`` edge after the pin falls,      the pin drives the
                so ``clk_reg_en`` must toggle                      reset directly
==============  =================================================  ======================

In ``func`` a pin pulse of any width resets its domain fully. In
``test_mode`` a reset acts only at the clock edges at which its pin is low,
and ``rst_core_n`` must be held low across at least three ``clk_core``
edges.

At power-up the SRAMs and flops hold any value, so both resets must be
asserted with ``clk_core`` running and ``clk_reg_en`` toggling, and held
until both have acted. They may be released in either order. After the
release of ``rst_core_n`` each partition clears its bins over 256 core
cycles. ``pt_tready`` rises when the post-reset clear has finished, and
STATUS.READY is set one core cycle later. In ``func`` the constraints bound the assertion to one register clock
period (1739.13 ps) from each pin to its synchronizer, and leave the release
to the synchronizer.

4.2 Reset of one domain
-----------------------

A reset of one domain alone leaves the other running. The following table
summarizes the interface document, section 7.1.

==================================  ================================  ================================
State                               ``rst_core_n`` alone              ``rst_reg_n`` alone
==================================  ================================  ================================
Queues, banks, finalize unit,       emptied, and the bins are         unchanged, and the frame goes on
staging                             cleared again over 256 cycles
Record packet in progress           cut off without ``rec_tlast``     unchanged
Counters, causes 3:0, frame shift   reset (frame shift 10)            unchanged
CONFIG, IRQ_ENABLE, CFG_ERR         unchanged                         reset (10, 0, 0)
AXI4-Lite transfers in flight       completed, core registers read    lost without a response
                                    as their reset values
``irq``                             falls unless CFG_ERR is set and   low
                                    enabled
==================================  ================================  ================================

4.3 First access after a reset
------------------------------

No port accepts a transfer while the logic behind it is in reset, and an
access offered in the first cycle after a reset waits for ready. The
following table gives the first access after each reset.

==============  ==================================================================
Reset           First access
==============  ==================================================================
``rst_core_n``  A point beat waits until ``pt_tready`` rises. ``pt_tready`` rises
                when the post-reset clear has finished, and STATUS.READY is set
                one core cycle later. The receiver must drop a record packet that the
                reset cut off. Register accesses go on as usual during the reset.
``rst_reg_n``   A read or write offered as the pin rises is accepted at the first
                ``clk_reg`` edge at which the register block is out of reset, and
                the master sees ready four or five ``clk_reg`` cycles after the
                pin. Transfers lost to the reset must be issued again, and CONFIG
                and IRQ_ENABLE must be written again.
==============  ==================================================================

5. Scan
=======

Scan uses mux-D scan flops, stitched in placement order. ``scan_en`` high
selects the scan input of every scan flop, and ``test_mode`` high opens every
clock gate, the register clock gate included, and bypasses both reset
synchronizers. The two flops with asynchronous clear of each reset
synchronizer are on no chain and its two plain flops are, so after a scan
test both resets are asserted and released as at power-up. The ``shift`` mode holds both
high and shifts at 200 MHz (5000 ps), with 2000 ps budgets on the scan and
test ports. The ``func`` mode holds both low. The following table gives the
chains, as ``make scan-shift`` shifted them on the layouts of run R23
(100 of 100 top chains and 20 of 20 partition chains).

==================  ======  =========================  ===========================  =====
Chains              Count   Ports                      Flops per chain              Flops
==================  ======  =========================  ===========================  =====
``ndt_top``         20      bits 0 to 19               916 (chain 19: 910)          18,314
``u_part``\ i       20      bit 20 + 20i + j for        872 (chain j = 19: 864)      17,432
(each of 4)                 chain j
All                 100                                                             88,042
==================  ======  =========================  ===========================  =====

Every chain passes a bit from ``scan_in`` to ``scan_out`` without inversion
(R23).
The longest chain takes 916 shift cycles, 4.58 us at 200 MHz. The hand-off
lists every chain with its ports, length, polarity and first and last flop
(``<level>_scan_chains.txt``), traced in the final netlist and checked
against the chain report of the layout.

6. Power
========

6.1 Supply and bumps
--------------------

The block has one supply, VDD with VSS, at 0.70 V at TT, 0.63 V at SS and
0.77 V at FF. The top's supply pins are its M9 straps, 1.600 um wide on a
5.6 um pitch above M8 straps of the same width and pitch, and each
partition's are its M8 straps, 1.600 um wide on a 5.4 um pitch, which the
M9 straps above them reach by vias. ``flow/top/settings.tcl`` and
``flow/settings/ndt_part.tcl`` give every strap of both grids, and the
specification, section 12.4, lists them. The following table gives the supply model that the
IR figures assume, from the specification, section 12.4, and the top's
sign-off configuration.

========================  ====================================================
Item                      Model
========================  ====================================================
Bumps                     flip-chip, on a 25 um checkerboard centred on the
                          die, so the bumps of one rail stand 50 um apart in
                          x and y
Pad                       16 um
Feed into the grid        points on the M9 straps of the rail under each pad,
                          6 um apart along each strap (1872 points on VDD
                          and 1863 on VSS, ``signoff/ndt_top.toml``)
Drop limit                2.5% of 700 mV per rail for the block, 0.5% inside
                          a partition and 2.0% in the top's grid
========================  ====================================================

6.2 Power at the workload
-------------------------

The following table gives the power of each level on the testbench's
workload at TT.

==========================  ==========  ======  =================================================
Level                       Power       Run     Scope
==========================  ==========  ======  =================================================
``ndt_part``, one copy      90.13 mW    R23     ``u_part0`` in the top's bench
``ndt_top``, whole block    458.2 mW    R23     the top's cells and six SRAMs, with each
                                                partition counted with its own run's power
==========================  ==========  ======  =================================================

Activity comes from a simulation without cell delays, so glitch power is left
out, and the SRAM power is estimated (section 7).

6.3 IR drop
-----------

The drop inside a partition adds to the drop of the top grid that feeds it,
so the limit is split between the levels. The following table gives the
static drop of each level against its share, from ``make check-ir-sum`` on
run R23.

============  =====  =====  =====  ========
Level         Share  VDD    VSS    Run
============  =====  =====  =====  ========
``ndt_part``  0.5%   0.22%  0.30%  R23
``ndt_top``   2.0%   1.48%  1.39%  R23
Sum           2.5%   1.70%  1.69%  R23
============  =====  =====  =====  ========

The top's worst drop is at the queue SRAMs of the west strip (x = 9.4 um),
which stand west of the first bump column. The drop of each region is in
``runs/r19_ir_regions.txt``, and how the grid was brought there in
``runs/r14_top_closure.rst``.

7. SRAM views and estimates
===========================

The macros are the kit's example SRAMs, which have typical timing views only
and no layout. The following table gives them with the power that the
analysis assumes for each.

=====================  =======  =====  ============  =============
Macro                  Level    Count  Size (um)     Power assumed
=====================  =======  =====  ============  =============
``fakeram_256x128``    part     48     16.72 x 84.0  2.0 mW
``fakeram7_256x32``    part     16     8.36 x 42.0   0.8 mW
``fakeregfile_64x64``  top      4      8.36 x 28.0   0.8 mW
``fakeram7_64x256``    top      2      33.25 x 46.8  1.5 mW
=====================  =======  =====  ============  =============

Every timing figure of a path through a macro is an estimate, because the
typical view serves every corner, widened by the automotive view's macro
derate (late 1.144 and early 0.90 at SS, 1.10 and 0.90 at TT and FF). A read
clock-to-output of 218 ps typical is timed as 249 ps at SS. Every power and
IR figure of sections 6.2 and 6.3 is an estimate too, because the SRAM power
is the assumed figure of this table (notes of runs R12 and R13). The GDS holds the macros as empty cells, so DRC and LVS
took them as their LEF pins in R12 and R13, and the SoC must merge the layout
of the memories that replace them.

8. Hand-off
===========

8.1 Contents
------------

``make handoff LEVEL=<level>`` writes ``build/<level>/handoff`` from the
level's final database. The following table gives its files.

============================  =================  =========================================
File                          Kind               Contents
============================  =================  =========================================
``<level>.gds``               gds                layout, the top's with the partitions'
                                                 layout merged and the SRAMs empty
``<level>.v``                 netlist            final netlist with the scan chains
``<level>.lef``               lef                abstract
``<level>_<c>.lib``           liberty            timing view of each corner (``ss``,
                                                 ``tt``, ``ff``)
``<level>_<c>.spef``          spef               parasitics of each corner
``<level>_<mode>_<c>.sdc``    sdc                stand-alone constraints of each mode
                                                 (``func``, ``shift``) and corner
``automotive_view.tcl``       automotive         derates, limits and layers of the
                                                 automotive view
``automotive_report.txt``     automotive-report  each derived limit beside the kit's
``<level>_scan_chains.txt``   scan-chains        chain list of section 5
``MANIFEST``                                     file, kind, corner or mode, size, source
``SHA256SUMS``                                   checksum of every file
============================  =================  =========================================

The packing fails when any file is missing, when a view, the netlist or the
GDS is older than the final database, when the automotive view or a view that
the level was built against is newer than it, when a timing view is not of
its corner, or when an SDC reads another file. Nothing is written then.
``make verify-handoff`` checks a hand-off folder against its MANIFEST and
SHA256SUMS, and ``sha256sum -c SHA256SUMS`` does the same for the checksums.

8.2 Use of the views
--------------------

Each timing view is written in a session that loads only its own corner. Its
check arcs (setup, hold, minimum period and pulse width) carry the derates of
that corner's role, so the SS view's carry the aging derate. Its delay arcs
(clock tree path and clock to output) carry no derate. This was seen on the
partition's SS and FF views (``runs/r18_handoff_views.rst``), and the TT view,
written by the same command, was not probed. The SoC must therefore set the
cell derate of the automotive view on the block's instance, as
``constraints/ndt_top.sdc`` does for the partitions, with late 1.092 and
early 0.95 at SS and late 1.05 and early 0.95 at TT and FF.

Each SDC of the hand-off times the level flat, from its netlist and the SPEF
of its corner, and carries that corner's derates itself. The kit has one set
of RC rules, so the three SPEF files carry the same parasitics to within
rounding, and the corners differ only in their cell views (notes of R12 and
R13).

8.3 Rebuilding
--------------

Every file of the hand-off can be built again from a checkout. The following
table gives the make commands, in order, with ``LEVEL=ndt_part`` first and
then ``LEVEL=ndt_top``, since the top is placed against the partition's
abstract and merges its GDS.

=====================================  =====================================================
Command                                Builds
=====================================  =====================================================
``make auto-view``                     ``build/auto/view.tcl`` and ``report.txt`` from the
                                       installed kit
``make finish LEVEL=<level>``          final database, DEF, netlist and GDS
``make views LEVEL=<level>``           abstract, the three timing views and the three SPEF
                                       files, each corner in a session of its own
``make sdc LEVEL=<level>``             stand-alone SDC of each mode and corner
``make handoff LEVEL=<level>``         chain list and hand-off folder
``make verify-handoff LEVEL=<level>``  check of the folder against MANIFEST and SHA256SUMS
``make test-handoff LEVEL=<level>``    the hand-off checks, each on one bad input
=====================================  =====================================================

``make abstract``, ``spef`` and ``gds`` build parts of these, and
``make scan-chain-list`` writes the chain list alone. Every layout stage runs
on ``THREADS`` threads, 4 unless given.

9. Open items
=============

``signoff/pending`` is empty. Run R23 passed the sign-off at both levels of
a00b299 with the command recording its figures, and ``make handoff`` packed
18 files for each level from its databases (``runs/r23_reset_mend.rst``).
a00b299 is not a release: the release run R22 of release 1.0.1
(``runs/r22_release.rst``) passed the release bars on the RTL before the
reset mend.

The following items belong to the hand-off itself.

* The drc check runs the kit's deck on windows that the command samples (108
  of 540 in the partition, 632 of 3157 at the top), not on the whole die.
* The top's views are written in the view mode of ``constraints/ndt_top.sdc``,
  the flow mode without port drivers, as the partition's are. That mode
  cuts setup from ``scan_en``, ``test_mode`` and the resets and gives the
  scan ports five cycles, so the views' arcs from those ports are looser
  than the shift mode's.
* No capture mode is constrained. ``shift`` holds ``scan_en`` high, so the
  capture cycle of a scan test is not timed at the shift rate.
* The partition's timing views are written in the view mode, which leaves
  ``scan_en`` and ``test_mode`` free, so their setup arcs from ``scan_en``
  are timed at the core period. The top's ``func`` mode holds both low.
