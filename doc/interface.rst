.. ===========================================================================
.. interface.rst
.. Ports, packets and registers of the map builder
.. ===========================================================================

==========================
Germander-NDT interface
==========================

1. Design
=========

Germander-NDT takes lidar points on a 64-bit AXI4-Stream (``pt_``), accumulates them into
voxel bins and, at the end of each frame, sends one record per voxel with six or more
points on a 128-bit AXI4-Stream (``rec_``), followed by a frame-end marker packet. The
registers and the interrupt sit on AXI4-Lite (``csr_``) on the register clock. The streams
run on ``clk_core``. The design, its arithmetic and its timing are given in the
Germander-NDT specification. This document gives what is seen at the ports and registers of
``ndt_top`` and at the ports of the hardened partition ``ndt_part``.

2. Top ports
============

The following table lists the ports of ``ndt_top``. ``SCAN_CHAINS`` is 100 (20 top chains
and 20 chains of each partition).

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 8 50

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     -
     - north
     - Core clock, 1.15 GHz
   * - ``clk_reg_en``
     - in
     - ``clk_core``
     - north
     - Register clock enable, high in alternate core cycles
   * - ``rst_core_n``
     - in
     - async
     - north
     - Core reset, active low
   * - ``rst_reg_n``
     - in
     - async
     - north
     - Register reset, active low
   * - ``pt_tdata[63:0]``
     - in
     - ``clk_core``
     - west
     - Point beat (section 3)
   * - ``pt_tvalid``
     - in
     - ``clk_core``
     - west
     - Beat valid
   * - ``pt_tlast``
     - in
     - ``clk_core``
     - west
     - Last beat of a frame
   * - ``pt_tready``
     - out
     - ``clk_core``
     - west
     - Beat accepted when high with ``pt_tvalid``
   * - ``rec_tdata[127:0]``
     - out
     - ``clk_core``
     - east
     - Record or marker beat (section 4)
   * - ``rec_tvalid``
     - out
     - ``clk_core``
     - east
     - Beat valid
   * - ``rec_tlast``
     - out
     - ``clk_core``
     - east
     - Last beat of a packet
   * - ``rec_tready``
     - in
     - ``clk_core``
     - east
     - Receiver ready
   * - ``csr_awaddr[11:0]``, ``csr_awvalid``
     - in
     - ``clk_reg``
     - south
     - Write address
   * - ``csr_awready``
     - out
     - ``clk_reg``
     - south
     - Write address accepted
   * - ``csr_wdata[31:0]``, ``csr_wstrb[3:0]``, ``csr_wvalid``
     - in
     - ``clk_reg``
     - south
     - Write data and byte strobes
   * - ``csr_wready``
     - out
     - ``clk_reg``
     - south
     - Write data accepted
   * - ``csr_bresp[1:0]``, ``csr_bvalid``
     - out
     - ``clk_reg``
     - south
     - Write response
   * - ``csr_bready``
     - in
     - ``clk_reg``
     - south
     - Write response accepted
   * - ``csr_araddr[11:0]``, ``csr_arvalid``
     - in
     - ``clk_reg``
     - south
     - Read address
   * - ``csr_arready``
     - out
     - ``clk_reg``
     - south
     - Read address accepted
   * - ``csr_rdata[31:0]``, ``csr_rresp[1:0]``, ``csr_rvalid``
     - out
     - ``clk_reg``
     - south
     - Read data and response
   * - ``csr_rready``
     - in
     - ``clk_reg``
     - south
     - Read data accepted
   * - ``irq``
     - out
     - ``clk_reg``
     - south
     - Interrupt, active-high level (section 6)
   * - ``scan_en``
     - in
     - ``clk_core``
     - north
     - Scan shift enable
   * - ``test_mode``
     - in
     - ``clk_core``
     - north
     - Test mode. Opens the clock gates and bypasses the reset synchronizers.
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - ``clk_core``
     - north
     - Scan chain inputs
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - ``clk_core``
     - north
     - Scan chain outputs

Bits 0 to 19 of ``scan_in`` and ``scan_out`` are the top's chains. Chain j of partition i
(``u_part``\ i) is bit 20 + 20i + j. The chains are stitched in the layout, so in the RTL
the top's ``scan_out`` bits are tied to 0 and the partition bits carry the partitions'
``scan_out``. The ``csr_`` ports and ``irq`` are timed against ``clk_reg``, which is the
core clock gated by ``clk_reg_en``, so the SoC must drive and sample them in the phase of
``clk_reg``. The port budgets are given in the specification, section 14.

3. Point stream
===============

Each beat on ``pt_`` carries one point. The following table gives the beat format.

=======  ========  =====================================================================
Bits     Field     Contents
=======  ========  =====================================================================
19:0     x         signed coordinate in mm
39:20    y         signed coordinate in mm
59:40    z         signed coordinate in mm
60       skip      1: the beat carries no return
63:61    reserved  ignored
=======  ========  =====================================================================

A beat is accepted at a ``clk_core`` edge where ``pt_tvalid`` and ``pt_tready`` are both
high, and the block can accept one beat per cycle. ``pt_tlast`` marks the last beat of a
frame. The frame's first beat is the first beat accepted after the previous frame's last
beat, or after a core reset.

Each accepted beat is counted in POINTS. A beat with the skip flag set is counted in
SKIPPED and discarded. Any other beat is quantized at the frame's voxel shift, and a point
whose voxel index on an axis lies outside -512 to 511 is counted in RANGE_DROPS and
discarded. The last beat is processed like any other, so it can be skipped or dropped, and
the frame end follows it in all cases.

``pt_tready`` is low from the cycle after the last beat is accepted until all bins of the
frame have been drained and cleared. The next frame can then start while the records of the
previous one are still being finalized and sent.

4. Record stream
================

4.1 Record
----------

Each voxel with a count of 6 or more gives one 320-bit record R. The mean is in millimetres
and P is the upper triangle of the inverse covariance in mm\ :sup:`-2`, each value an IEEE
754 binary32. The following table gives the record.

=========  ==============  ================================================================
Bits       Field           Contents
=========  ==============  ================================================================
29:0       ``key``         voxel key {iz[9:0], iy[9:0], ix[9:0]}
30         ``floor_flag``  1: the eigenvalue floor of 1/12 mm\ :sup:`2` was used
31         ``saturated``   1: the count reached 65,535
63:32      ``mean_x``      mean x
95:64      ``mean_y``      mean y
127:96     ``mean_z``      mean z
159:128    ``P_xx``        inverse covariance, xx
191:160    ``P_xy``        inverse covariance, xy
223:192    ``P_xz``        inverse covariance, xz
255:224    ``P_yy``        inverse covariance, yy
287:256    ``P_yz``        inverse covariance, yz
319:288    ``P_zz``        inverse covariance, zz
=========  ==============  ================================================================

4.2 Packets
-----------

A record is sent as a packet of three beats, and ``rec_tlast`` is high on the third. After
the last record of a frame the frame-end marker packet is sent, also of three beats. The
following table gives both packets. Bit 64 of beat 2 tells them apart.

======  ======================================  ==============================================
Beat    Record packet                           Frame-end marker packet
======  ======================================  ==============================================
0       R[127:0]                                [31:0] records in the frame, [127:32] zero
1       R[255:128]                              zero
2       [63:0] R[319:256], [127:64] zero        [64] one, all other bits zero
======  ======================================  ==============================================

Records of a frame leave in drain order: partition 0 to 3, then slot 0 to 255, then bank 0 to
``NUM_BANKS``-1. A frame without a qualifying voxel sends the marker packet alone, with a
count of 0. The stream follows the AXI4-Stream rules. Once ``rec_tvalid`` is high,
``rec_tdata`` and ``rec_tlast`` hold until ``rec_tready`` is high, and ``rec_tvalid`` falls
only after a transfer. ``rec_tdata`` is not defined while ``rec_tvalid`` is low.

5. Registers
============

5.1 Access
----------

The register block is an AXI4-Lite slave on ``clk_reg`` with 32-bit data. The whole 12-bit
address is decoded, and each register answers only at its offset. Reads of any other
address return 0 with OKAY, and writes to it are ignored with OKAY. Writes to read-only
registers are ignored with OKAY. Reserved bits read as 0 and ignore writes. ``csr_wstrb``
applies per byte, and since all writable fields lie in byte 0, a write changes a register
only when ``csr_wstrb[0]`` is set.

The handshakes are as follows:

* AW and W are accepted together. ``csr_awready`` and ``csr_wready`` rise together in the
  ``clk_reg`` cycle after one in which ``csr_awvalid`` and ``csr_wvalid`` were both high
  with no write response pending. Ready is registered because a ready that follows the
  valids in the same cycle leaves no time for the 780 ps input and output budgets.
* ``csr_bvalid`` rises one cycle after the write is accepted and holds until
  ``csr_bready``. ``csr_bresp`` is OKAY (0b00), or SLVERR (0b10) for a refused CONFIG write.
* ``csr_arready`` is high when no read response is pending, whatever ``csr_arvalid`` is.
* ``csr_rvalid`` rises one cycle after the read address is accepted and holds, with
  ``csr_rdata``, until ``csr_rready``. ``csr_rresp`` is always OKAY.

One write and one read can be outstanding at a time. The write takes effect at the
``clk_reg`` edge that accepts it.

5.2 Register map
----------------

The following table gives the register map. The reset column gives the value after both
resets, before the post-reset clear has finished.

=======  ===============  ======  ==========  =============================================
Offset   Name             Access  Reset       Contents
=======  ===============  ======  ==========  =============================================
0x00     ``ID``           RO      0x4E445401  block identifier
0x04     ``CONFIG``       RW      0x0000000A  voxel shift
0x08     ``STATUS``       RO      0x000000A0  ready, frame state, frame shift
0x0C     ``IRQ_STATUS``   RW1C    0x00000000  interrupt causes
0x10     ``IRQ_ENABLE``   RW      0x00000000  interrupt enables
0x14     ``POINTS``       RO      0x00000000  beats accepted on ``pt_``
0x18     ``SKIPPED``      RO      0x00000000  beats with the skip flag
0x1C     ``RANGE_DROPS``  RO      0x00000000  points dropped by the index range
0x20     ``FULL_DROPS``   RO      0x00000000  points dropped by a full probe window
0x24     ``SAT_HITS``     RO      0x00000000  points that met a saturated bin
0x28     ``RECORDS``      RO      0x00000000  record packets sent
0x2C     ``FRAMES``       RO      0x00000000  frame-end marker packets sent
=======  ===============  ======  ==========  =============================================

5.3 CONFIG
----------

The following table gives the fields of CONFIG.

=====  ===============  ======  =====  ====================================================
Bits   Field            Access  Reset  Description
=====  ===============  ======  =====  ====================================================
3:0    ``VOXEL_SHIFT``  RW      10     voxel edge 2\ :sup:`s` mm, s from 0 to 11
31:4   reserved         RO      0
=====  ===============  ======  =====  ====================================================

A write with ``csr_wstrb[0]`` set and ``csr_wdata[3:0]`` above 11 is refused. CONFIG keeps
its value, the response is SLVERR and the cause CFG_ERR is set. A new shift applies from the
first beat of the next frame, because the frame copies CONFIG into its frame shift when it
accepts its first beat. CONFIG lives in the register domain and is reset by ``rst_reg_n``
only.

5.4 STATUS
----------

The following table gives the fields of STATUS. All fields are in the core domain.

=====  ===============  ======  =====  ====================================================
Bits   Field            Access  Reset  Description
=====  ===============  ======  =====  ====================================================
0      ``READY``        RO      0      core out of reset and the post-reset clear done
1      ``FRAME_OPEN``   RO      0      a beat of the current frame accepted, last beat not
2      ``DRAINING``     RO      0      last beat accepted, bins not yet all cleared
3      ``FINAL_BUSY``   RO      0      a voxel or frame-end token in the finalize unit
7:4    ``FRAME_SHIFT``  RO      10     voxel shift of the current or last frame
31:8   reserved         RO      0
=====  ===============  ======  =====  ====================================================

A read returns the fields held at the ``clk_reg`` edge that accepts it. FRAME_OPEN, DRAINING
and FRAME_SHIFT change at the third core edge after the edge that accepts the beat that opens
or ends a frame, DRAINING clears two core cycles before ``pt_tready`` rises again, and READY
is set one core cycle after ``pt_tready`` rises.

5.5 IRQ_STATUS and IRQ_ENABLE
-----------------------------

The following table gives the interrupt causes. IRQ_ENABLE has the same bits, RW with
reset 0.

=====  ===============  ======  =====  ====================================================
Bits   Field            Access  Reset  Set when
=====  ===============  ======  =====  ====================================================
0      ``FRAME_DONE``   RW1C    0      a frame-end marker packet is accepted on ``rec_``
1      ``RANGE_DROP``   RW1C    0      a point is dropped by the index range
2      ``FULL_DROP``    RW1C    0      a point is dropped by a full probe window
3      ``SAT_HIT``      RW1C    0      a point meets a saturated bin
4      ``CFG_ERR``      RW1C    0      a CONFIG write is refused
31:5   reserved         RO      0
=====  ===============  ======  =====  ====================================================

Each cause is a level that holds until software writes 1 to its bit (with
``csr_wstrb[0]`` set). Writing 0 has no effect. Causes 3:0 live in core flops and are reset
by ``rst_core_n``. CFG_ERR lives in the register domain and is reset by ``rst_reg_n``.

5.6 Counters
------------

POINTS to FRAMES are 32-bit counters that wrap. They live in core flops and are reset by
``rst_core_n`` only. RECORDS counts record packets, and FRAMES counts marker packets, each
when its last beat is accepted on ``rec_``. A counter counts its event a few core cycles
after the transfer or the decision that causes it, so a testbench compares counters a few
core cycles after the last frame's marker packet has been accepted on ``rec_``.

6. Interrupt
============

``irq`` is the OR of IRQ_STATUS and IRQ_ENABLE bit by bit, registered on ``clk_reg``. It is
a level and rises at the first ``clk_reg`` edge after a cause or its enable is set. It falls
at the first ``clk_reg`` edge after the last enabled cause is cleared or disabled.

A clear of causes 3:0 is held by the register block for one ``clk_reg`` cycle, which is two
core cycles. The core acts on it in the first core cycle only, and a cause that is set by an
event in that cycle stays set. An event in the second core cycle also stays set, because the
clear is over by then. No event is lost to a clear.

7. Resets
=========

7.1 Reset per domain
--------------------

Each reset pin is asserted asynchronously and released through a synchronizer in its domain.
In ``func`` a pin pulse of any width resets its domain fully. In ``test_mode`` a reset acts
only at the clock edges at which its pin is low, and ``rst_core_n`` must be held low across
at least three ``clk_core`` edges. In the core domain the synchronizer's output passes one
register of the reset tree to every region of the top, so the reset acts on the top's logic
at the third ``clk_core`` edge after the pin falls, and at the second in ``test_mode``,
where the pin bypasses the synchronizer. The top's logic runs again from the sixth
``clk_core`` edge after the pin rises, and from the second in ``test_mode``. The top's
regions enter and leave reset in the same cycle. Each partition registers its ``rst_n`` once
more and resets all its logic from that copy, so it enters and leaves reset one core cycle
after the top's regions. In the register domain the reset acts at the second ``clk_reg``
edge after the pin falls. The register synchronizer runs on ``clk_reg``, so ``clk_reg_en``
must toggle for the register reset to take effect. In ``test_mode`` the pins drive the
resets directly. A domain is in reset from its acting edge until its release. A transfer
accepted at the acting edge is lost with those in flight, and ``csr_arready`` is low from
the ``clk_reg`` cycle before that edge. The following table gives what each reset does.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
   * - Queues, banks, finalize unit, staging
     - Emptied. The bins are cleared again over 256 cycles.
     - Unchanged, and the frame carries on.
   * - Record packet in progress
     - cut off
     - unchanged
   * - Counters, causes 3:0
     - 0
     - unchanged
   * - Frame shift, STATUS
     - 10, and STATUS 0xA0
     - unchanged
   * - CONFIG, IRQ_ENABLE, CFG_ERR
     - unchanged
     - 10, 0, 0
   * - AXI4-Lite transfers in flight
     - Completed. Reads of core registers return their reset values.
     - Lost without a response.
   * - ``irq``
     - Falls unless CFG_ERR is set and enabled.
     - low

7.2 Ports after reset
---------------------

No port accepts a transfer while the logic behind it is in reset. The following table gives
each output during a reset and in the first cycles after it ends. A reset of the other
domain leaves the port as it is, except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Output
     - In reset
     - After the reset ends
   * - ``pt_tready``
     - low (core)
     - ``pt_tready`` rises when the post-reset clear has finished, and STATUS.READY is set
       one core cycle later. The rise comes 267 core cycles after the rise of ``rst_core_n``
       in ``func`` and 263 in ``test_mode`` (bench ``test=reset_core``, run R23a). A beat
       offered earlier waits.
   * - ``rec_tvalid``, ``rec_tlast``
     - low (core)
     - Stay low until the first record or marker packet of a frame.
   * - ``rec_tdata``
     - not defined
     - Not defined until the first beat.
   * - ``csr_awready``, ``csr_wready``
     - low (register)
     - Low until the release. After it they rise as in normal operation, one ``clk_reg``
       cycle after a cycle in which ``csr_awvalid`` and ``csr_wvalid`` are both high.
   * - ``csr_arready``
     - low (register)
     - High from the first ``clk_reg`` cycle after the release.
   * - ``csr_bvalid``, ``csr_rvalid``
     - low (register)
     - Stay low until a transfer is accepted.
   * - ``csr_bresp``, ``csr_rresp``
     - OKAY (register)
     - OKAY until a response says otherwise.
   * - ``csr_rdata``
     - not defined
     - Not defined until the first read.
   * - ``irq``
     - low (register)
     - Low, since IRQ_ENABLE is 0.
   * - ``scan_out``
     - chain outputs
     - Chain outputs. Reset does not act on them.

Logic in reset ignores its inputs, so a valid or ready that the other side holds during a
reset has no effect. An access offered in the first cycle after a reset ends waits for
ready. A write or read on
AXI4-Lite offered as ``rst_reg_n`` rises is accepted at the first ``clk_reg`` edge at which
the register block is out of reset, so the master sees ready rise four or five ``clk_reg``
cycles after the pin. A beat offered as ``rst_core_n`` rises is accepted once the clear is
done. A register access during a core reset alone is accepted as usual.

8. Concurrent requests
======================

Where two requests meet on one address or resource, the block gives the outcome in the
following table, or the order is free where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two points of one voxel in flight in one bank
     - Both are accumulated into one bin, as if the bank processed its points one at a time
       in arrival order. The second point takes the first one's slot and sum without a
       probe.
   * - Two points of different keys for one slot in flight
     - The earlier point takes the slot. The later one sees the earlier key, treats the slot
       as taken and probes the next slot.
   * - Points of different banks or partitions
     - Independent. The order in which they are processed is free, and the result does not
       depend on it.
   * - A point whose four probe slots hold other keys
     - Dropped, counted in FULL_DROPS, and FULL_DROP set. No bin changes.
   * - A point for a bin whose count is 65,535
     - Counted in SAT_HITS, and SAT_HIT set. The bin does not change.
   * - Read and write of one register accepted in one ``clk_reg`` cycle
     - The read returns the value from before the write, and the write takes effect.
   * - Read of a counter while it counts
     - The value held at the ``clk_reg`` edge that accepts the read address. All 32 bits
       come from that one edge.
   * - Clear of an interrupt cause in the cycle its event recurs
     - The set wins and the cause stays set. The clear lasts one core cycle (section 6).
   * - Frame end with points in flight
     - The marker follows the last beat, and each point accepted before it is written to
       its bin before the drain starts. ``pt_tready`` is low from the cycle after the
       ``pt_tlast`` beat until the frame's bins are all cleared.
   * - ``rec_tready`` held low
     - The staging holds 64 records. When it is full the finalize unit stalls, then the
       drain. No record is lost, and ingress of the next frame waits for the drain.
   * - CONFIG written during a frame
     - The frame keeps its shift. The new value applies from the next frame's first beat. A
       write accepted at the same edge as a frame's first beat applies from the next frame.
   * - CONFIG written with a shift above 11
     - Refused. CONFIG keeps its value, ``csr_bresp`` is SLVERR and CFG_ERR is set.
   * - IRQ_STATUS write that clears CFG_ERR
     - CFG_ERR clears. A refused CONFIG write cannot meet it, because one write is
       accepted at a time.
   * - Core reset during a record packet
     - The packet is cut off without ``rec_tlast``. The receiver must discard a partial
       packet.
   * - Register reset during an AXI4-Lite transfer
     - The transfer is lost without a response, and the master must issue it again.
   * - An access in the first cycle after a reset ends
     - It waits for ready (section 7.2).

9. Partition ports
==================

9.1 Ports
---------

The partition ``ndt_part`` is hardened once and placed four times. All its ports are on
``clk_core``, and each is registered inside the partition next to its pin. The top
registers each of them next to the partition as well, so each side owns half the core
period. The following table lists the ports. ``PART_SCAN_CHAINS`` is 20.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous active-low reset, registered by the top
   * - ``upd_valid``, ``upd_data[63:0]``
     - in
     - Queue entry (section 9.2), accepted whenever ``upd_valid`` is high
   * - ``upd_credit``
     - out
     - One-cycle pulse for each entry that leaves the receiving FIFO
   * - ``drn_valid``, ``drn_data[63:0]``, ``drn_last``
     - out
     - Drain beat (section 9.3)
   * - ``drn_credit``
     - in
     - One-cycle pulse for each drain entry that the top has freed
   * - ``sts_ready``
     - out
     - 1 once the post-reset clear of all bins has finished, 0 in reset
   * - ``sts_full_drops[2:0]``
     - out
     - Points dropped in this cycle because all four probe slots held other keys
   * - ``sts_sat_hits[2:0]``
     - out
     - Points in this cycle that met a saturated bin
   * - ``scan_en``, ``test_mode``
     - in
     - Scan enable and test mode
   * - ``scan_in[PART_SCAN_CHAINS-1:0]``
     - in
     - Scan chain inputs, unused in the RTL
   * - ``scan_out[PART_SCAN_CHAINS-1:0]``
     - out
     - Scan chain outputs, tied to 0 in the RTL and stitched in the layout

In reset all outputs except ``drn_data`` are low. After ``rst_n`` rises the partition clears
its bins over 256 cycles and then sets ``sts_ready``, which stays high until the next reset.
The latency from the ``upd_`` pins to the bin write is at most 9 cycles for a key at its
home slot, and one more for each further probe.

9.2 Queue entry
---------------

The following table gives the 64-bit entry on ``upd_data``.

=====  ==========  ===========================================================
Bits   Field       Contents
=====  ==========  ===========================================================
29:0   ``key``     voxel key
40:30  ``off_x``   x offset inside the voxel
51:41  ``off_y``   y offset inside the voxel
62:52  ``off_z``   z offset inside the voxel
63     ``marker``  1: frame end, no point, all other bits 0
=====  ==========  ===========================================================

The partition recomputes the bank and home slot from the key. On the marker it finishes
all points ahead of it, drains and clears its bins, and then takes the next entry.

9.3 Drain beats
---------------

The drain visits slot 0 to 255, and within a slot bank 0 to ``NUM_BANKS``-1. It sends each
bin with a count of 6 or more as six beats with ``drn_last`` low, clears each bin as it
goes, and after the last slot sends one end beat with ``drn_data`` = 0 and ``drn_last``
high. Beat k (k = 0 to 5) of a bin carries B[64k+63:64k] of the bin image in the following
table.

=========  ==========  =====================================
Bits       Field       Contents
=========  ==========  =====================================
29:0       ``key``     voxel key
31:30      zero
47:32      ``count``   points, 6 to 65,535
79:48      ``sum_x``   sum of x offsets
111:80     ``sum_y``   sum of y offsets
143:112    ``sum_z``   sum of z offsets
183:144    ``m_xx``    sum of x·x offset products
223:184    ``m_xy``    sum of x·y offset products
263:224    ``m_xz``    sum of x·z offset products
303:264    ``m_yy``    sum of y·y offset products
343:304    ``m_yz``    sum of y·z offset products
383:344    ``m_zz``    sum of z·z offset products
=========  ==========  =====================================

9.4 Credit protocol
-------------------

Both links are credit based and have no ready signal. The sender holds a counter of free
entries in the receiver's FIFO, reset to the FIFO depth. It sends a beat only while the
counter is above zero and decrements it for each beat. The receiver accepts each beat that
arrives with its valid and returns a one-cycle credit pulse for each entry that leaves its
FIFO, and the sender increments the counter for each pulse. The following table gives the
two links.

========  =========  =========  ====================  ==============
Link      Sender     Receiver   Depth (credits)       Credit pulse
========  =========  =========  ====================  ==============
``upd_``  top        partition  ``UPD_CREDITS`` = 16  ``upd_credit``
``drn_``  partition  top        ``DRN_CREDITS`` = 8   ``drn_credit``
========  =========  =========  ====================  ==============

Because the receiver does not refuse a beat, any number of register stages can sit on a link
without loss, and the top places two stages each way on the ``upd_`` links of ``u_part1``
and ``u_part3`` and on the ``drn_`` links of ``u_part0`` and ``u_part2``. A stage lengthens the
round trip but cannot cause a loss. The credit count limits the rate of a link only when the
round trip in cycles exceeds it. The end beat of the drain takes a credit like any other
beat. Both credit counters are reset by the core reset, so the two sides of a link must be
reset together.
