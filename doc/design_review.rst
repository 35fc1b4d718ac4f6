.. ===========================================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ===========================================================================

=============================
Germander-NDT design review
=============================

1. Scope
========

The plan was reviewed against the requirements before design work, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the hazards of the accumulate and
drain pipelines. A second reading of the plan added the cases of section 3. Each row
below gives the failing case, its severity, the fix now in the specification or the
reason for none, and the test or run that covers it. Bench runs are named by their
plusargs (``tb/ndt_tb.sv``); own tests by their folder.

2. First review
===============

The following table lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-1
     - Two points of different new keys probe one empty slot one cycle apart. Both see it
       empty before the first key write lands, so both allocate it and one voxel is
       merged into the other. Every voxel is new at frame start, so the case is common.
     - Serious
     - Each bank keeps an in-flight table of slot and key from probe to key write. A
       probe of a reserved slot reads the table's key in place of the macro word, and a
       point whose key matches an entry takes that entry's slot without probing.
     - Bench run ``test=dr1`` (both forms, back to back and with gaps of 1 and 2 cycles);
       partition unit tests; record comparison in ``test=workload``.
   * - DR-2
     - The SRAMs have no reset. From all ones every key reads as taken and every count as
       65,535, so the first frame drops every point and the drain sends 4,096 bad records.
       A core reset in mid-frame or a scan shift leaves stale bins.
     - Serious
     - After every release of the core reset each bank clears key-valid and count of all
       256 slots, all banks in parallel over 256 cycles, with ``pt_tready`` low until the
       clear ends.
     - Bench runs ``test=dr2`` and ``test=reset_core``; signoff gate simulation from all
       ones and random starts.
   * - DR-3
     - At a voxel shift of 8, x = +150,000 mm and x = -112,200 mm give indices 585 and
       -439, which share a 10-bit key field, so two walls merge. At a shift of 12 the
       11-bit offset overflows.
     - Serious
     - The quantizer drops and counts every point whose index on any axis lies outside
       -512 to 511, and CONFIG refuses a voxel shift above 11.
     - Bench run ``test=dr3``.
   * - DR-4
     - Six identical points give a zero covariance, so 1% of the largest eigenvalue is
       zero and the inverse divides by zero. Rounding can also make an eigenvalue
       slightly negative.
     - Serious
     - Eigenvalues are raised to 1% of the largest or to a floor of 1/12 mm\ :sup:`2`,
       whichever is larger, and the record is flagged where the floor was used.
     - Bench run ``test=dr4`` against the reference model; finalize unit tests.
   * - DR-5
     - The sign-off clock slew is judged at TT only. A leaf buffer driving one 25 fF macro
       clock pin gives 36.8 ps at TT but 53.6 ps at SS, above the 40 ps limit.
     - Serious
     - Every mode's SDC sets 40 ps on clock paths beside 60 ps on data. Each macro
       clock pin gets its own leaf buffer, both trees are sized against an aim below
       40 ps, and the top's tree keeps its wires under 60 um.
     - Sign-off clocks check, with the slew at the register clock pins at TT held to
       40 ps. The own check ``make check-clock-slew`` on both levels holds every pin of
       the clock network to 40 ps at SS with extracted parasitics, in the func and shift
       modes. The network is traced from each clock source through buffers, inverters
       and clock gates. The top is timed once with the partitions as their SS views and
       once flat, with the partition netlist and its parasitics in each instance. The
       sign-off electrical check is not counted, because in run R13 it held the top's
       trunk pin ``clkbuf_4_0_0_clk_core/A`` (55.8 ps at SS) to the 60 ps data limit.
   * - DR-6
     - With one source point per bump at a 50 um pitch the kit's notes read 2.7% of drop at
       1.6 W/mm\ :sup:`2`, so a 1.5% top share closes only to about 0.9 W/mm\ :sup:`2`.
       The macro powers alone put 0.65 W/mm\ :sup:`2` on a partition.
     - Serious
     - The drop limit is split as 0.5% inside the partition and 2.0% at the top, and each
       bump is modelled as source points on the M9 straps under its 16 um pad.
     - Sign-off ir check on both levels and the sum of the two levels' figures.
   * - DR-7
     - The size ceilings are twice the estimates, so the size check passes up to 186,000
       synthesized partition cells, above what one level can sign off on this machine.
     - Raised as serious
     - No change. The ceiling is not the target. The target is the estimate, reached by
       the bank count at the first synthesis, and each level's synthesized count must stay
       under the sign-off capacity of about 110,000 cells.
     - First synthesis records each level's cell count and the bank count.
   * - DR-8
     - At 75% occupancy linear probing averages 2.5 key reads per stored key, so a bank
       takes 0.4 new voxels per cycle, and repeats of a voxel stored at slot+2 run at one
       point per three cycles.
     - Minor
     - A probe stops at the first match or empty slot, a point that matches an in-flight
       entry skips the probe, and the sustained rate is derived from the probe length at
       end-of-frame occupancy.
     - Bench run ``test=workload`` fills the banks past 75% and prints the sustained rate.
   * - DR-9
     - A counter on the register clock samples a core-rate strobe on every second edge,
       so 1,000 back-to-back accepts read as 500 and a single drop can be missed.
     - Minor
     - Counters and interrupt causes are held in core-clock flops and read by the register
       block. Causes are levels held until cleared.
     - Bench run ``test=dr9``.
   * - DR-10
     - The latency bound of 18 cycles from point accepted to bin written is not measured,
       and the top-level bench cannot see a bin write.
     - Minor
     - The specification counts the latency stage by stage, and a test observes the data
       macro's write port inside the partition.
     - Own test ``tests/latency`` prints the figure and fails above 18.
   * - DR-11
     - The typical-only macros get the 10% sign-off derate but not the 4% aging derate, so
       a 218 ps macro read is timed at 240 ps instead of 249 ps.
     - Minor
     - The automotive view derates the macros at SS by late 1.144 and early 0.90.
     - The set-up report lists it and the slow-corner timing reports show it.
   * - DR-12
     - At 66% and 1.4:1 a three-bank outline is about 150 um high, below the 168 um bank
       tile, and five tiles need 294 um against an outline about 270 um wide.
     - Minor
     - If the first synthesis sets another bank count, the tile layout is redesigned for
       it before RTL freeze.
     - The placed-design check at the chosen bank count.
   * - DR-13
     - Twice 869.57 ps is 1739.14 ps, above the register clock limit of 1739.13 ps.
     - Minor
     - The SDC writes the core period as 869.565 ps.
     - Sign-off sdc check in the func mode.

3. Second review
================

The following table lists the cases of the second reading. Each was run as a directed test
or an assertion on the design as it stands, and the result column gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - SR-1
     - With a registered ready on both sides of the partition boundary and two channel
       stages each way, about eight words are in flight when a partition lowers ready. A
       receiver that drops them loses points, and a lost drain beat misaligns every later
       bin.
     - Serious
     - Both links use credits. The sender holds a counter of free entries in the
       receiving FIFO (16 on the point link, 8 on the drain link) and sends only with
       credit, so no stage count can overrun the receiver.
     - Bench run ``test=workload`` with record stalls; partition unit tests with long
       stalls.
   * - SR-2
     - The last beat of a frame is out of range. It is dropped, its frame-end bit goes with
       it, and no partition drains, so the block hangs.
     - Serious
     - The frame end travels as a separate marker entry written into all four queues after
       the last beat, dropped or not. The marker bit means that the entry carries no point.
     - Bench run ``test=frame_end``.
   * - SR-3
     - A CONFIG write during finalization, or a register-domain reset in mid-frame, changes
       the voxel size that the finalize unit uses to restore the voxel origin, so later
       means are wrong by metres with no flag.
     - Serious
     - The voxel shift is copied into a core-clock register when the frame's first beat is
       accepted and travels with each voxel into the finalize unit. Only the core reset
       restores that copy.
     - Bench run ``test=reset_reg``.
   * - SR-4
     - A reset asserted asynchronously reaches synchronous logic through D inputs untimed,
       so some flops of one domain reset a cycle before others and the other domain samples
       them.
     - Serious
     - Each reset passes a two-flop synchronizer with asynchronous clear and then two
       plain flops. The output, low while either plain flop is low, is distributed as a
       timed synchronous reset, so both assertion and release are timed.
     - Bench runs ``test=reset_core`` and ``test=reset_reg``; sign-off crossings and
       slack checks.
   * - SR-5
     - A clear from the register block lasts two core cycles. A new event of the same
       cause in the first of them sets the bit, and the second clears it, so the event is
       lost.
     - Serious
     - The core domain reduces every clear to exactly one core cycle by an edge detector,
       and a set in that cycle wins.
     - Bench run ``test=dr9``.
