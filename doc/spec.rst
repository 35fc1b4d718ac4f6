.. ===========================================================================
.. spec.rst
.. Specification of the NDT voxel map builder
.. ===========================================================================

==============================
Germander-NDT specification
==============================

1. Design
=========

Germander-NDT builds a normal-distributions voxel map from a lidar point stream for a
localization SoC. Points arrive one per beat on a 64-bit AXI4-Stream at the west edge. The
ingress path quantizes each point to a 30-bit voxel key and an offset inside the voxel, and
a hash of the key selects one of four map partitions, a bank inside it and a home slot in
the bank. Each partition accumulates the count, the offset sums and the second moments of
each voxel in SRAM bins. At frame end the partitions drain their bins in turn to a shared
FP32 finalize unit, which turns each voxel with six or more points into a record holding
its mean and the upper triangle of its inverse covariance. Records leave on a 128-bit
AXI4-Stream at the east edge. Registers and the interrupt sit on AXI4-Lite at the south
edge.

The design has two levels. The partition ``ndt_part`` is hardened once and placed four
times (``u_part0`` to ``u_part3``). The top ``ndt_top`` holds the ingress path, the four
point queues, the finalize unit, the record staging, the registers and the clock and reset
logic. The ports, packet formats and registers are specified in the Germander-NDT
interface document, which this specification does not repeat.

The following table gives the main figures of the design.

===================================  ============================================
Item                                 Value
===================================  ============================================
Core clock ``clk_core``              1.15 GHz, 869.565 ps
Register clock ``clk_reg``           575 MHz, 1739.13 ps, gated from ``clk_core``
Scan shift clock                     200 MHz, 5000 ps
Banks per partition (``NUM_BANKS``)  4 planned, 2 to 5 accepted
Bins per bank (``BINS``)             256
Partition estimate                   62,000 instances, 16 macros
Top estimate                         35,000 instances, 6 macros
Whole block                          about 283,000 instances, 70 macros
Sustained input rate                 at least 750 points per 1000 cycles
Finalize initiation interval         at most 128 cycles per voxel
Latency, point accepted to bin       at most 18 cycles without contention
===================================  ============================================

2. Units and pipeline
=====================

Each unit is one module in one file under ``rtl/``. The shared parameters and the hash
functions are in the package ``ndt_pkg``. The following table lists the units in data flow
order.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Level
     - Function
   * - ``ndt_axis_in``
     - top
     - Two-entry skid buffer on the point stream, frame-end marker after the last beat
   * - ``ndt_quant``
     - top
     - Voxel indices, key and 11-bit offsets, skip and range checks
   * - ``ndt_hash``
     - top
     - Partition select and the 64-bit queue entry
   * - ``ndt_queue``
     - top
     - Point queue on one 64x64 two-port macro, credit sender of the partition link
   * - ``ndt_pipe``
     - top
     - Register stages on the long links across the channel
   * - ``ndt_moment``
     - part
     - Entry register and the six second-moment products of the offsets
   * - ``ndt_dispatch``
     - part
     - Bank and home slot from the key, a four-entry FIFO per bank, frame-end hold
   * - ``ndt_fifo``
     - part
     - Flop FIFO with first-word fall-through (receiving FIFO and bank FIFOs)
   * - ``ndt_bank``
     - part
     - Post-reset clear, probe, in-flight table, accumulate and forward, bin write
   * - ``ndt_drain``
     - part
     - Reads the bins with six or more points at frame end and clears all bins
   * - ``ndt_part``
     - part
     - Partition level with its port registers and receiving FIFO
   * - ``ndt_collect``
     - top
     - Drain receive FIFOs, partition order, bin assembly
   * - ``ndt_final``, ``ndt_fp_*``
     - top
     - FP32 mean, covariance, Jacobi solve, clamp and inverse
   * - ``ndt_stage``
     - top
     - Record staging on two 64x256 macros, 128-bit record stream
   * - ``ndt_frame``
     - top
     - Frame state, event counters, interrupt causes (core clock)
   * - ``ndt_csr``
     - top
     - AXI4-Lite register block and interrupt (register clock)
   * - ``ndt_clkgate``, ``ndt_sync_reset``
     - top
     - Clock gate and reset synchronizer wrappers
   * - ``ndt_sram_*``
     - both
     - SRAM wrappers, the only modules that name a macro
   * - ``ndt_top``
     - top
     - Top level with the four partitions

A point passes the units in this order. The skid buffer accepts one beat per cycle and
releases it to the quantizer when all four queues have room. The quantizer drops skipped and
out-of-range points and registers the key and offsets. The hash unit computes the
partition and writes the entry into that partition's queue. The queue sends entries over
the credit link to the partition, where the port register, the receiving FIFO and the
moment unit pass them to the dispatch unit. The dispatch unit recomputes the bank and home
slot from the key, because they are not stored in the queue entry, and places the point in
its bank's FIFO. The bank probes, accumulates and writes the bin. At frame end the drain
sends the qualifying bins over the drain link to the collector, which feeds the finalize
unit, and the staging unit sends the records.

3. Memories and the bin word
============================

3.1 Macros
----------

Each macro is an ASAP7 platform macro behind an ``ndt_sram_*`` wrapper, so a change of
memory touches one file. The following table gives the macros, their sizes from the kit's
abstracts and their counts.

======================  =====================  ==============  =====  ==============================
Use                     Macro                  Size (um)       Count  Placement
======================  =====================  ==============  =====  ==============================
Point queue             ``fakeregfile_64x64``  8.36 x 28.0     4      top, one per partition
Bin keys                ``fakeram7_256x32``    8.36 x 42.0     16     one per bank
Bin data                ``fakeram_256x128``    16.72 x 84.0    48     three per bank
Record staging          ``fakeram7_64x256``    33.25 x 46.8    2      top
======================  =====================  ==============  =====  ==============================

A partition holds 16 macros (4 key and 12 data) and the top 6 (4 queues and 2 staging), so
the block holds 4 x 16 + 6 = 70. The partition's macro area is 4 x (351.1 + 3 x 1404.5) =
18,258 um\ :sup:`2`. The macros have typical-only timing views, so timing figures that
rest on them are estimates, and the automotive view gives them a wider derate
(section 13). Their signal pins lie on one vertical edge on M4, and they block M1 to M4.

The macros have no reset and power up with any contents. A read returns its data one cycle
after the read enable. A write stores the full word, and the read output is undefined in the
write cycle. The two-port register file returns the old word when one address is read and
written in the same cycle. Macro read data is registered before any logic that matters,
because the read clock-to-output of 218 ps typical is timed at 249 ps with the slow-corner
macro derate.

3.2 Bin word
------------

A bin is one slot in a bank. Its key word is held in the key macro and its data word across
the three data macros, where data macro m holds bits 128m+127 to 128m. The following tables
give the two words.

=========  ============  ==================================
Key bits   Field         Contents
=========  ============  ==================================
29:0       ``key``       voxel key
30         ``valid``     slot holds a key
31         reserved      written 0
=========  ============  ==================================

==========  ==========  =============================================
Data bits   Field       Contents
==========  ==========  =============================================
15:0        ``count``   points accumulated, saturates at 65,535
47:16       ``sum_x``   sum of x offsets
79:48       ``sum_y``   sum of y offsets
111:80      ``sum_z``   sum of z offsets
151:112     ``m_xx``    sum of x·x offset products
191:152     ``m_xy``    sum of x·y offset products
231:192     ``m_xz``    sum of x·z offset products
271:232     ``m_yy``    sum of y·y offset products
311:272     ``m_yz``    sum of y·z offset products
351:312     ``m_zz``    sum of z·z offset products
383:352     reserved    written 0
==========  ==========  =============================================

The sums are taken over the point's offset inside its voxel, not its coordinate, so that the
widths hold at all voxel sizes. An offset is at most 2047, so a sum is at most
65,535 x 2047 = 1.34 x 10\ :sup:`8`, below 2\ :sup:`32`. A product is at most
2047\ :sup:`2` = 4,190,209, which takes 22 bits, and a moment is at most
65,535 x 4,190,209 = 2.75 x 10\ :sup:`11`, below 2\ :sup:`40`. The finalize unit adds the
voxel origin back to the mean. No field can overflow, so the count is the only field that
saturates.

4. Ingress
==========

4.1 Quantizer
-------------

The voxel shift s (0 to 11) gives a voxel edge of 2\ :sup:`s` mm. It is copied from
CONFIG into the frame shift register in the cycle that accepts the frame's first beat, and it
holds until the next frame's first beat. Each voxel carries a copy of the shift into
the finalize unit, so records of a frame that is still being finalized are not affected by
the next frame's shift. Only the core reset restores the frame shift (to 10).

For each axis the quantizer forms the voxel index and the offset as follows, with c the
signed 20-bit coordinate in millimetres:

* index = c >>> s (arithmetic shift, rounding toward minus infinity)
* offset = c - (index << s), which equals c[s-1:0] zero-extended to 11 bits

The key is {iz[9:0], iy[9:0], ix[9:0]}, each field a 10-bit two's complement index. A point
whose index on any axis lies outside -512 to 511 is dropped and counted in RANGE_DROPS.
Without this check two voxels 1024 indices apart would share a key, and the origin restored
from the key would be wrong. At shifts 10 and 11 all 20-bit coordinates are inside the
index range (c lies in -2\ :sup:`19` to 2\ :sup:`19` - 1, so the index at shift 10 lies in
-512 to 511), so no range drop can occur there. The range boundary is therefore tested at
shifts 0 and 9, and the coordinate extremes (+524,287 and -524,288) at shift 11. CONFIG
refuses a shift above 11, because the offset then needs more than 11 bits.

The counters classify points in a fixed order. POINTS counts all accepted beats. A beat
with the skip flag is counted in SKIPPED and is never range-checked. Each point is counted in
at most one of SKIPPED, RANGE_DROPS, FULL_DROPS and SAT_HITS. The reserved bits 63:61 of a
beat are ignored.

4.2 Hash
--------

The hash is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final
XOR, over the 30 key bits fed from bit 29 down to bit 0. Both ``ndt_pkg`` and the reference
model compute it as follows.

.. code-block:: text

   crc = 0xFFFF
   for i = 29 downto 0
       feedback = crc[15] xor key[i]
       crc = (crc << 1) and 0xFFFF
       if feedback then crc = crc xor 0x1021
   h = crc

The hash fields are used as follows:

* partition = h[1:0]
* bank = (h[7:2] x NUM_BANKS) >> 6
* home slot = h[15:8]

The following table gives check values at NUM_BANKS = 4.

===============  ================  ======  =========  ======  ====
Indices (x,y,z)  Key               h       Partition  Bank    Slot
===============  ================  ======  =========  ======  ====
(0, 0, 0)        0x00000000        0x2130  0          0       33
(1, 0, 0)        0x00000001        0x3111  1          0       49
(5, -3, 2)       0x002FF405        0x0467  3          1       4
(-1, -1, -1)     0x3FFFFFFF        0x0B5B  3          1       11
===============  ================  ======  =========  ======  ====

5. Bank
=======

5.1 Probe and in-flight rules
-----------------------------

A bank holds 256 bins and accepts one point per cycle from its FIFO. A point probes the
slots home, home+1, home+2 and home+3 (modulo 256) in that order and stops at the first slot
whose key matches or that is empty. An empty slot is allocated to the point's key. A point
whose four slots all hold other keys is dropped and counted in FULL_DROPS.

Each probe reads the key macro and the data macros of one slot together, so the operand of
a hit is available without a second read. Each further probe costs one cycle. A bin write
occupies the single macro port for one cycle, and the key is written only when the slot is
allocated.

Reads and writes of one slot are several cycles apart, so the bank keeps an in-flight table
of the slot and key of each point between its resolution and its bin write (four entries).
The table enforces the following rules (DR-1 of the design review):

* A probe of a slot that the table holds reads the table's key in place of the macro word.
  Two points of different new keys therefore cannot allocate one slot.
* A point whose key matches a point in flight follows it. It takes that point's slot and
  operand, reads neither macro and makes no probe. Two points of one new voxel therefore
  cannot allocate two slots.
* When a point needs a further probe, the point behind it in the same bank is withdrawn and
  issued again after it if the two have the same key or their probe windows overlap (home
  slots less than four apart, modulo 256). Slots are therefore allocated in arrival order.
  Points whose windows are disjoint share no slot, and the one behind goes on.

The outcome is exactly that of processing the bank's points one at a time in arrival order.
Points of different banks are independent, and their relative order is free.

5.2 Forwarding and the accumulate step
--------------------------------------

The accumulate step is one cycle. It adds 1 to the count, the offsets to the three sums and
the six products to the moments, and its operand is selected from one of three sources:

* the data word read by the probe
* zero, for a newly allocated slot
* the result of an earlier point of the same bin that has not been written yet

The result written in the last cycle is fed straight back to the next update of the same
bin, so only the operand multiplexer and the 40-bit adders lie between the flops. This loop,
with the in-flight compare that selects the operand, is the timing risk of the partition.
It must close at the slow corner under the aging derate, and the floorplan keeps the bank
logic in a channel between the bank's macro columns for it (section 12.1).

5.3 Saturation
--------------

The count saturates at 65,535. Point 65,535 of a voxel is accumulated normally. Point
65,536 and all later points of that voxel change nothing in the bin and are counted in
SAT_HITS. The record's saturated flag is set when the count is 65,535.

5.4 Post-reset clear
--------------------

The SRAMs have no reset, and a scan shift toggles their enables. After each release of the
core reset each bank therefore writes zero words into the key and data macros of all 256
slots, all banks in parallel, which takes 256 cycles. The partition's ``sts_ready`` stays
low until the clear ends, and ``pt_tready`` stays low until all partitions are ready.

6. Drain and collection
=======================

The frame-end marker follows the frame's last beat into all four queues. When a partition's
dispatch unit takes the marker it waits until all banks have written their last points, and
then starts the drain. The drain visits slot 0 to 255, and within a slot bank 0 to
NUM_BANKS-1. It sends each bin with a count of 6 or more as six beats on the drain link and
writes each bin to zero as it goes. After slot 255 it sends the end beat. The marker leaves
the dispatch unit only when the drain has cleared all bins.

The collector takes partition 0's stream up to its end beat, then partitions 1, 2 and 3.
The other partitions hold their beats until their turn, because the collector returns no
credit for them. The collector assembles each bin and passes it to the finalize unit with the
frame shift. After partition 3's end beat it passes a frame-end token to the finalize unit,
and the frame control then lets ingress accept a new frame. Records therefore leave in the
order partition 0 to 3, slot 0 to 255, bank 0 to NUM_BANKS-1, followed by the frame-end
marker packet.

A stall on the record stream propagates back without loss. The staging unit holds 64
records, after which the finalize unit stalls, then the collector, and then the drain, which
waits for credits.

7. Finalize unit
================

7.1 Arithmetic
--------------

The finalize unit and the reference model agree bit for bit. Each operation is IEEE 754
binary32 with rounding to nearest even. A subnormal input is read as a zero of the same
sign. A result is rounded with gradual underflow first, and a subnormal result then becomes
a zero of the same sign. Infinities follow IEEE arithmetic. Integer to float conversion
rounds to nearest even. Divide and square root are correctly rounded. The constants are the
following binary32 values:

* ONE = 1.0, HALF = 0.5
* PCT = 0.01 (0x3C23D70A)
* FLOOR = 1/12 (0x3DAAAAAB), the variance of millimetre rounding

The function fmax(a, b) returns b if b > a and otherwise a. No NaN reaches it.

The program below gives the operations in their order. Indices i and j run over x, y, z (0,
1, 2), and the pair ij over xx, xy, xz, yy, yz, zz. The matrix a is symmetric and stored
once per pair. V[k][i] is component k of eigenvector i.

.. code-block:: text

   # conversion
   fn     = f32(count)
   fs[i]  = f32(sum_i)
   fm[ij] = f32(m_ij)

   # mean and covariance
   rn   = ONE / fn
   rn1  = ONE / (fn - ONE)
   m[i] = fs[i] * rn
   for each ij:
       pm    = fs[i] * m[j]
       e     = fm[ij] - pm
       a[ij] = e * rn1

   # Jacobi solve, SWEEPS = 3
   V = identity
   repeat 3 times, for (p, q) in (0, 1), (0, 2), (1, 2), with r the third index:
       d   = a[qq] - a[pp]
       hd  = d * HALF
       th  = hd / a[pq]
       th2 = th * th
       u   = th2 + ONE
       sr  = sqrt(u)
       g   = |th| + sr
       t0  = ONE / g
       t   = t0 with its sign bit XORed with the sign bit of th
       if a[pq] is +0 or -0: t = +0
       t2  = t * t
       w   = t2 + ONE
       sw  = sqrt(w)
       c   = ONE / sw
       tp  = t * a[pq]
       a[pp] = a[pp] - tp
       a[qq] = a[qq] + tp
       a[pq] = +0
       x = a[rp], y = a[rq]
       m1 = t * y;  s1 = x - m1;  a[rp] = c * s1
       m2 = t * x;  s2 = m2 + y;  a[rq] = c * s2
       for k = 0, 1, 2:
           x = V[k][p], y = V[k][q]
           m1 = t * y;  s1 = x - m1;  V[k][p] = c * s1
           m2 = t * x;  s2 = m2 + y;  V[k][q] = c * s2

   # clamp
   l[i] = a[ii]
   lm   = fmax(fmax(l[0], l[1]), l[2])
   lo   = lm * PCT
   floor_flag = lo < FLOOR
   lo2  = fmax(lo, FLOOR)
   for each i:
       li   = fmax(l[i], lo2)
       w[i] = ONE / li

   # inverse, upper triangle
   for each j, i:
       uu[j][i] = V[j][i] * w[i]
   for each jk in xx, xy, xz, yy, yz, zz:
       P[jk] = (uu[j][0] * V[k][0] + uu[j][1] * V[k][1]) + uu[j][2] * V[k][2]

   # mean in millimetres
   origin[i] = f32(index_i << s)
   mean[i]   = origin[i] + m[i]

The index in the origin is the signed 10-bit field of the key, and the conversion is exact.
The clamp raises each eigenvalue below 1% of the largest to that value, and where that
value is below FLOOR it raises it to FLOOR and sets the floor flag. Six identical points
give a zero covariance, which the floor turns into a finite inverse (DR-4 of the design
review). A quotient th that overflows to infinity gives t0 = 0, so t becomes a zero. The
rotation then only sets a[pq] to zero and leaves the diagonal and V unchanged. The record
holds the key, the floor flag, the saturated flag, the mean and P. Its layout is given in the
interface document, section 4.

7.2 Schedule and initiation interval
------------------------------------

The program has no branch that depends on data, so all voxels take the same schedule.
The following table counts its operations per voxel.

===========================  ===  ========  ======  ===========  =======================
Phase                        Add  Multiply  Divide  Square root  Other
===========================  ===  ========  ======  ===========  =======================
Conversion                   0    0         0       0            10 conversions
Mean and covariance          7    15        2       0
Jacobi solve, 9 rotations    126  180       27      18
Clamp                        0    1         3       0            6 maximum, 1 compare
Inverse                      12   27        0       0
Mean in millimetres          3    0         0       0            3 conversions
Total                        148  223       32      18
===========================  ===  ========  ======  ===========  =======================

The target initiation interval is 128 cycles per voxel. A multiplier that starts one
operation per cycle needs 223 cycles for one voxel, so the unit needs at least two
multipliers (112 cycles). One adder would need 148 cycles, so it needs at least two adders
(74 cycles). The 32 divides and 18 square roots need 50 starts, which one divide and square
root unit can give in 128 cycles if it starts a new operation at least every second cycle.
One rotation is a chain of about 15 dependent operations, and each rotation depends on the
one before it, so a voxel spends several times 128 cycles in the unit. The unit therefore
keeps several voxels in flight on its shared units, and outputs leave in input order. The
frame-end token leaves after all records that entered before it.

The testbench's workload run reports the achieved figure as ``finalize_cycles_per_voxel``
(the cycles between the starts of the first and the last record packet of the first frame,
divided by one less than its number of records and rounded up). The specification's limit is
128.

8. Latency
==========

The latency runs from the ``clk_core`` edge that accepts a beat on the point stream to the
edge that writes its bin into the data macros, without contention. The budgets are 4 cycles
from the accepting edge to a west partition's ``upd_`` pins and 6 to an east partition's,
because the east links cross the channel through two pipeline stages. Inside the partition
the budget is 9 cycles from the pins to the data macro write for a key at its home slot, and
one more for each further probe. The following table adds the budgets stage by stage.

.. list-table::
   :header-rows: 1
   :widths: 40 40 10 10

   * - Segment
     - Stages
     - West
     - East
   * - Point stream to partition pins
     - skid buffer, quantizer, hash, queue and link register
     - 4
     - 4
   * - Channel
     - two ``ndt_pipe`` stages
     - 0
     - 2
   * - Pins to bin write, home slot
     - port register, receiving FIFO, moment unit, bank FIFO, probe read, resolve,
       accumulate, write
     - 9
     - 9
   * - Key at home slot
     -
     - 13
     - 15
   * - Three further probes (key at slot+3)
     - one key read each
     - 3
     - 3
   * - Key at slot+3
     -
     - 16
     - 18

The worst case is therefore 18 cycles, for a key at slot+3 in an east partition. The
partition-level test in ``tests/latency`` observes the data macro's write port, prints the
measured figure and fails above 18.

9. Throughput
=============

The target is at least 750 points per 1000 cycles sustained, at NUM_BANKS = 4. The
derivation follows the point from the stream to the banks.

The skid buffer accepts one beat per cycle, so the ingress cannot exceed one point per
cycle. The hash spreads the points over 4 partitions and 16 banks, so at full ingress each
bank receives on average 1/16 = 0.0625 points per cycle. A partition receives 0.25 points
per cycle on average, and its link carries one entry per cycle with 16 credits, which cover
the round trip of the east links.

A bank's capacity is set by its single macro port. A point that follows a point in flight
needs only its write, one port cycle. Any other point needs its probe reads and its write.
The workload's first frame reaches 3,189 of 4,096 bins (77.9%) at frame end, with a mean of
1.54 probe reads per point in the reference model. Even with no followers a point then holds
the port for 1.54 + 1 = 2.54 cycles, so a bank can take 1 / 2.54 = 0.39 points per cycle.
The average demand of 0.0625 is 16% of that. A run of repeats of one voxel is served at up
to one point per cycle, because each repeat follows the point ahead of it.

The banks therefore do not limit the rate. The sustained rate is set by the ingress and by
the imbalance of the hash over short windows. Spatially coherent points send bursts to one
partition and bank, which the 64-entry queues, the 16-entry receiving FIFOs and the bank
FIFOs absorb. When one queue is nearly full, ingress stops for all partitions, and the
rate drops below one point per cycle. The specification's limit of 750 points per 1000
cycles leaves room for this.

The testbench's workload run measures the rate as ``points_per_kcycle``: the first frame's
beats times 1000, divided by the cycles from its first accepted beat to its ``pt_tlast``
beat. At NUM_BANKS = 2 the specification accepts one point in two cycles.

10. Sizing parameter
====================

The sizing parameter is ``NUM_BANKS`` in ``ndt_pkg``, the number of banks per partition. It
is planned at 4, and values from 2 to 5 are accepted. The bank map
(h[7:2] x NUM_BANKS) >> 6 spreads the 64 values of the hash field evenly over any count in
that range, as the following table shows.

=========  ========================
NUM_BANKS  Hash values per bank
=========  ========================
2          32, 32
3          22, 21, 21
4          16, 16, 16, 16
5          13, 13, 13, 13, 12
=========  ========================

A partition holds 4 x NUM_BANKS macros, and the block 16 x NUM_BANKS + 6. The count is set
at the first synthesis by the following rule. Each level's synthesized cell count must be
close to its estimate (62,000 instances for the partition, 35,000 for the top) and must stay
below the sign-off capacity of about 110,000 cells per level. The size ceilings in the
sign-off limits are twice each estimate and are not targets. The first synthesis records
each level's cell count and the chosen bank count in the run table.

The first synthesis set the count at 4. The following table gives the synthesized and
placed figures of that count (runs R03 and R06 of the run table).

==============  ====================  ===========  =============  ===============
Level           Synthesized cells     Flops        Placed cells   Estimate
==============  ====================  ===========  =============  ===============
``ndt_part``    53,603                17,432       105,980        62,000
``ndt_top``     56,901                18,282       107,576        35,000
==============  ====================  ===========  =============  ===============

The partition's synthesized count lies 14% under its estimate. Three banks would take it to
about 42,000 (scaling the banks' share of the flops), further from the estimate, so 4 is the
nearest count, and it is the count at which section 9 derives the rate. The top lies 63% over
its estimate, because the finalize unit alone takes about 34,000 cells to meet the initiation
interval of section 7 with correctly rounded division and square root. Placement nearly
doubles both counts, mostly with buffers that hold every net to the 60 ps transition limit at
SS. Both synthesized counts stay well under the sign-off capacity.

The bank tile of section 12.1 is laid out for four banks. At three banks the outline is
about 150 um high, below the 168 um tile, and five tiles need 294 um against an outline of
about 270 um (DR-12 of the design review). If the first synthesis sets another count, the
tile layout is redesigned for it before RTL freeze and checked against the same outline
rule.

11. Clocks, resets and modes
============================

11.1 Clocks
-----------

The block has one clock input, ``clk_core``, at 1.15 GHz. Its period is written as
869.565 ps in all constraints. The register clock period in the specification's limits is
1739.13 ps, and twice a period written as 869.57 ps would be 1739.14 ps, which exceeds it.

The register clock ``clk_reg`` is made by one clock gate (``u_clk_reg_gate``) on
``clk_core``, enabled by the input ``clk_reg_en``, which the SoC's clock controller asserts
in every second core cycle. The gate passes the high phase of alternate core cycles, so
``clk_reg`` is a generated clock on the gate output with edges 1, 2 and 5 of ``clk_core``.
The two domains are synchronous, and no synchronizer sits between them. Paths between them
are timed as ordinary paths over one core period. The ``csr_`` ports and ``irq`` are timed
against ``clk_reg``, so the SoC must drive and sample them on the same phase.

Counters and interrupt causes that core logic raises are held in ``clk_core`` flops and read
by the register block, so that no core strobe is lost to the slower clock (DR-9 of the
design review). The register block's clear of an interrupt cause lasts one register cycle,
and the core reduces it to one core cycle by an edge detect.

The modes are ``func`` and ``shift``. In shift mode ``test_mode`` holds the register clock
gate open, so ``clk_reg`` follows ``clk_core`` edge for edge, and both run at the shift
frequency of 200 MHz.

11.2 Resets
-----------

Each domain has an active-low reset pin, ``rst_core_n`` and ``rst_reg_n``. Each pin
drives a synchronizer ``ndt_sync_reset`` clocked in its domain, built as follows:

* two flops with asynchronous clear, which take the reset at once and release it on a
  clock edge
* two further flops without asynchronous clear
* a bypass in ``test_mode``, in which the pin drives the reset directly for scan control

The reset is low while either of the two plain flops is low, so a pin pulse of any width
holds it low for at least three cycles, and it is released as the last flop rises. The logic
uses it as an ordinary timed synchronous reset, so both assertion and release are timed
paths. The top registers the core reset once for each region and each partition, and the
partition registers its ``rst_n`` once more next to the pin, so it enters and leaves reset one
core cycle after the top's regions. A register chain whose stages take the reset one cycle
apart (``ndt_pipe``) keeps the data ahead of the reset moving, so its far end must stay in
reset for at least as many cycles as the chain has stages. No chain is deeper than three
stages, the three cycles of the shortest reset in ``func``. No port accepts a transfer while
the logic behind it is in reset.

A reset of one domain alone leaves the other running. A core reset restarts the map. It
empties the queues, clears the bins again over 256 cycles, empties the finalize unit and the
staging, cuts off a record packet in progress, and sets the counters, the core interrupt
causes and the frame shift to their reset values. The register block keeps CONFIG,
IRQ_ENABLE and CFG_ERR, and its reads of core registers return their reset values. A
register reset restores CONFIG, IRQ_ENABLE and CFG_ERR and loses the AXI4-Lite transfers in
flight. The core carries on, and the current frame keeps its frame shift. The behaviour of
each port is given in the interface document, section 7.

11.3 Scan
---------

Scan uses mux-D scan flops, which the layout swaps in for the plain flops. Chains hold at
most 1,000 flops and are stitched in placement order. Each partition has
``PART_SCAN_CHAINS`` = 20 chains and the top ``TOP_SCAN_CHAINS`` = 20, so the top has
``SCAN_CHAINS`` = 100 scan inputs and outputs. The partition chains are brought out one for
one, with chain j of ``u_part``\ i on bit 20 + 20i + j. The two flops with asynchronous
clear of each reset synchronizer are on no chain and its two plain flops are, so after a
scan test both resets are asserted and released as at power-up. The chains are not stitched
in the RTL, where the top's chain outputs are tied to 0.

11.4 Clock gating
-----------------

Each clock gate is an ``ICGx1_ASAP7_75t_R`` integrated clock gate with its test enable on
``test_mode``. The register clock gate is instantiated through the wrapper ``ndt_clkgate``.
Synthesis infers further gates on enabled registers and ties their test enables low, and
the layout's scan step moves each of them to ``test_mode``, so that shift mode clocks all
flops.

12. Floorplan
=============

12.1 Partition
--------------

Each partition is a landscape rectangle of aspect 1.4:1 at 66% utilization, where
utilization is the area of cells, taps and macros over the core. The trial core follows from
18,260 um\ :sup:`2` of macros and an estimated 9,300 um\ :sup:`2` of cells:

* core area = (18,260 + 9,300) / 0.66 = 41,760 um\ :sup:`2`
* width = sqrt(41,760 x 1.4) = 242 um, height = 242 / 1.4 = 173 um

The outline is set from the first routed design at RTL freeze and never grows. Section 12.5
gives the derivation and the frozen figures.

Each bank is a tile 168 um high. Its west column holds one data macro and the key macro
(84 + 42 = 126 um) with their pins facing east. Its east column holds two data macros
(2 x 84 = 168 um) with their pins facing west. The bank logic, which contains the forwarding
loop, sits in a channel of about 19 um between the columns, so a tile is
16.72 + 19 + 16.72 = 52.4 um wide. Four tiles stand side by side (210 um). The shared input
logic (port registers, moment unit and dispatch) takes a strip of about 20 um at the west end
beside the ``upd_`` pins, and the drain a strip of about 12 um at the east end beside the
``drn_`` pins, which gives 20 + 210 + 12 = 242 um. The drain bus runs east on M6 over the
macros.

All partition pins lie on the south edge (in R0), which faces the horizontal channel. The
following table gives the pin groups as shares of the edge, from west to east.

=====  ============  =========================================================
Group  Share         Ports
=====  ============  =========================================================
upd    0.02 to 0.14  ``upd_valid``, ``upd_data``, ``upd_credit``
west   0.16 to 0.46  ``rst_n``, ``sts_*``
clock  0.49 to 0.51  ``clk_core``
test   0.54 to 0.84  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
drn    0.86 to 0.98  ``drn_valid``, ``drn_data``, ``drn_last``, ``drn_credit``
=====  ============  =========================================================

12.2 Top
--------

The top follows the data flow from west to east. The following table gives its regions.

==========  ===================================================  =========
Region      Contents                                             Size (um)
==========  ===================================================  =========
West strip  ingress, quantizer, hash, four queue macros          30 x 356
Partitions  2 x 2 array with 10 um channels                      494 x 356
East strip  collector, finalize unit, staging macros, registers  60 x 356
Die         strips, array and a 5 um margin                      594 x 366
==========  ===================================================  =========

The array is 2 x 242 + 10 = 494 um wide and 2 x 173 + 10 = 356 um high. The die is
5 + 30 + 494 + 60 + 5 = 594 um wide and 5 + 356 + 5 = 366 um high.

These are the trial sizes. The outline that replaced them is derived in section 12.5 and
is frozen. The partitions are
placed with ``u_part0`` north-west, ``u_part1`` north-east, ``u_part2`` south-west and
``u_part3`` south-east. The north row is placed R0 and the south row MX, so each partition
has its pins on the edge that faces the horizontal channel, with the ``upd_`` pins at the
west end and the ``drn_`` pins at the east end.

The west partitions take their queue data straight from the west strip, and the east
partitions send their drain data straight to the east strip. The other two links of each
kind run along the horizontal channel for about 250 um: the ``upd_`` links of the east
partitions and the ``drn_`` links of the west partitions. Each of them, with its credit
return, crosses in two ``ndt_pipe`` stages held in a region of the channel. The stages split
each net into three segments of about 85 um, and each segment must meet the 60 ps transition
limit and one cycle of timing at the slow corner.

The top's ports are placed on the edges in the following table.

======  ===========================================================================
Edge    Ports
======  ===========================================================================
West    ``pt_tdata``, ``pt_tvalid``, ``pt_tlast``, ``pt_tready``
East    ``rec_tdata``, ``rec_tvalid``, ``rec_tlast``, ``rec_tready``
South   ``csr_*``, ``irq``
North   ``clk_core``, ``clk_reg_en``, ``rst_core_n``, ``rst_reg_n``, ``scan_en``,
        ``test_mode``, ``scan_in``, ``scan_out``
======  ===========================================================================

The clock pin sits at the middle of the north edge. The clock trunk runs down the vertical
channel to the centre of the array, and each partition takes its clock at the middle of its
inner edge. Each macro clock pin (25 fF on the data macros) has a separate leaf buffer, to
hold the 40 ps clock transition at the slow corner (DR-5 of the design review).

12.3 Routing layers
-------------------

The following table gives the use of the metal layers at each level.

========  ===============  ============================  ================
Level     Signals          Clock above the leaf buffers  Power only
========  ===============  ============================  ================
ndt_part  M1 to M6         M5 and M6                     M8 (supply pins)
ndt_top   M1 to M7         M6 and M7                     M8 and M9
========  ===============  ============================  ================

The partition places its pins on M4 and M5. The top places its signal pins on M4 to M7 and
the clock pin on M7.

12.4 Power grid
---------------

The following table gives the straps of the power grid at both levels (width and pitch of
each strap pair).

=======  ========================================  ========================================
Layer    ndt_part                                  ndt_top
=======  ========================================  ========================================
M1, M2   rails on every row                        rails on every row outside the partitions
M5       0.120 um on a 2.7 um pitch, and on a      0.120 um on a 5.4 um pitch, and on a
         1.08 um pitch over the SRAMs              1.08 um pitch over the SRAMs
M6       0.288 um on a 5.4 um pitch                0.288 um on a 5.4 um pitch, and on a
                                                   2.7 um pitch over the SRAMs
M7       0.544 um on a 5.4 um pitch                0.544 um on a 10.8 um pitch, and on a
                                                   5.4 um pitch over the SRAMs
M8       1.600 um on a 5.4 um pitch, supply pins   1.600 um on a 5.6 um pitch
M9       none                                      1.600 um on a 5.6 um pitch, supply pins
=======  ========================================  ========================================

The table follows ``flow/settings/ndt_part.tcl`` and ``flow/top/settings.tcl``. The SRAMs
have their supply rails on M4, which the M5 straps reach. The top's M9 straps are
its supply pins, fed from the SoC's bumps at a 50 um pitch per rail. Each bump is modelled
as source points on the M9 straps under its 16 um pad. The partitions' M8 straps are joined
to the M9 straps above them by vias.

The static IR-drop limit is 2.5% per rail for the whole block. The drop inside a partition
adds to the drop of the top grid that feeds it, so the limit is shared as 0.5% inside the
partition and 2.0% at the top (DR-6 of the design review). The top takes the larger share
because its grid carries the current of all four partitions from the bumps, while a
partition's current reaches its rails from its M8 pins over short straps. The macros
alone put 4 x (3 x 2.0 + 0.8) = 27.2 mW on each partition, which is 0.65 W/mm\ :sup:`2` over
its 0.0419 mm\ :sup:`2` core before any logic. The macro powers used for the analysis are
2.0 mW per 256x128, 1.5 mW per 64x256 and 0.8 mW per 256x32 or 64x64 macro. Each level is
checked against its share, and the block figure is the sum of the two.

12.5 Frozen outline
-------------------

The outline was derived once, from the first routed partition (run R05 of the run table),
and is frozen with the RTL (section 15). It never grows after that.

The partition's core holds the area of the routed design at 66% utilization and aspect
1.4:1, with the following figures of run R05.

=================================  ==========================
Figure                             Value
=================================  ==========================
cells                              15,084.7 um\ :sup:`2`
taps                               246.9 um\ :sup:`2`
macros                             18,258.2 um\ :sup:`2`
content                            33,589.8 um\ :sup:`2`
core area, content / 0.66          50,893.6 um\ :sup:`2`
core at 1.4:1                      266.93 x 190.66 um
core on the grid                   266.922 x 190.620 um
=================================  ==========================

The core is snapped down to the site width (0.054 um) and the row height (0.270 um), 4,943
sites by 706 rows. The floorplan places it on the tile grid at 266.976 x 190.620 um, and a
margin of 0.540 um on each side gives the partition outline of 268.056 x 191.700 um. The
settings file ``flow/settings/ndt_part.tcl`` holds the same derivation.

The top die follows from the partition outline, with channels of at most 10 um:

* Partition corners lie on a 0.432 um grid in x and on the 0.270 um rows in y, so that the
  partition pins land on the top's tracks. The second column and row therefore snap down
  from a 10 um channel: the vertical channel is 9.720 um and the horizontal channel
  9.990 um wide.
* The array is 2 x 268.056 + 9.720 = 545.832 um wide and 2 x 191.700 + 9.990 = 393.390 um
  high, which is also the core height.
* The west strip is its set width of 30.0 um, since the ingress units and the four queue
  macros need 14.1 um at the strip density.
* The east strip holds 89.9% of the top's 18,314 flops. Their share of the synthesized
  cell area (9,524.1 um\ :sup:`2`) at half density needs a square of 138.0 um, and the
  staging macro column with its halo adds 37.3 um, so the strip is 175.3 um wide.
* The core is 751.680 x 393.390 um and a 5 um margin on each side, snapped to the grids,
  gives the die of 762.048 x 403.650 um.

The floorplan stage (``flow/top/floorplan.tcl``) computes these figures from the partition's
abstract and the netlist and writes them to its report. The placed-design check fails a
channel over 10 um.

13. Automotive view
===================

The SoC is qualified to AEC-Q100 Grade 1 with a 15-year mission profile, and the kit's SS
corner stands in for the grade's junction temperature. A set-up script
(``scripts/automotive_view.tcl``) derives the automotive view from the installed kit at build
time. It only tightens, and its report lists each derived limit beside the kit's value. The
following table gives the derived limits.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Limit
     - Value
     - Derivation
   * - Cell and net derate at SS
     - late 1.092, early 0.95
     - 5% OCV times 4% aging (1.05 x 1.04). Hold keeps fresh delays.
   * - Macro derate at SS
     - late 1.144, early 0.90
     - 10% for the typical-only view times 4% aging (1.10 x 1.04)
   * - Cell and net derate at FF and TT
     - late 1.05, early 0.95
     - 5% OCV
   * - Macro derate at FF and TT
     - late 1.10, early 0.90
     - 10% for the typical-only view
   * - Maximum transition
     - 60 ps data, 40 ps clock
     - all corners and modes, clock paths and macro clock pins included
   * - Clock layers above the leaf buffers
     - M5 and M6 in ``ndt_part``, M6 and M7 in ``ndt_top``
     - requirement
   * - Setup uncertainty
     - 3% of each period: 26.1 ps on ``clk_core``, 52.2 ps on ``clk_reg``, 150 ps in shift
     - rounded up to 0.1 ps
   * - Hold uncertainty
     - 8 ps
     - requirement
   * - SLVT share
     - at most 28% of instances per level
     - LVT unrestricted

Setup is checked at SS (0.63 V, 100 C) with OCV and the aging derate, and hold at SS and FF.

14. Port budgets
================

Each port is timed against the clock of its interface, with the budget taken from the
clock edge outside the block. The following table gives the budgets of the top.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Ports
     - Clock
     - Budget
   * - ``pt_tdata``, ``pt_tvalid``, ``pt_tlast``, ``pt_tready``
     - ``clk_core``
     - 350 ps input and output delay (the point merger abuts)
   * - ``rec_tdata``, ``rec_tvalid``, ``rec_tlast``, ``rec_tready``
     - ``clk_core``
     - 435 ps input and output delay, 10 fF output load (the matcher lies across a channel)
   * - ``csr_*``, ``irq``
     - ``clk_reg``
     - 780 ps input and output delay
   * - ``clk_reg_en``
     - ``clk_core``
     - 300 ps input delay
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - asynchronous. Assertion reaches both synchronizers within one register clock period
       (1739.13 ps), and the release is timed from the synchronizer.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 2000 ps in ``shift``, and in ``func`` 50 ps with setup from ``scan_in`` cut, since
       the ports are static there
   * - all inputs and outputs
     -
     - driven by ``BUFx4_ASAP7_75t_R``, 4 fF output load unless given above

Each port of the partition has a flop next to its pin on both sides of the boundary. The
partition's constraints therefore give each port half the core period (434.8 ps) of input
or output delay, and ``rst_n`` is timed as data, because it arrives registered from the top.

15. RTL freeze
==============

The RTL was frozen at commit b03d879. The routed partition and the outline of section 12.5
were built from it. From the freeze on, a change to a file under ``rtl/`` needs a reason from
a report, a review finding or a failing test, and its commit names that reason. One commit
has changed ``rtl/`` since: a00b299, after a failing bench case of ``test=reset_core``, holds
every reset for at least three cycles (section 11.2). It changes ``ndt_sync_reset`` and
comments of ``ndt_top`` and ``ndt_pipe``, and leaves the partition's RTL as it was.
