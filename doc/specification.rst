====================================
UGS user-grouping scheduler
====================================

The user-grouping scheduler (UGS) is a hard macro of the 64T64R baseband SoC, with one instance on the chip.
In each 0.5 ms slot it receives up to 64 candidate users on each of 16 subbands.
For each subband it measures how close to orthogonal each pair of channel vectors is, and it sorts the users into at most eight groups whose channels do not conflict.
A group holds at most L + 1 users, where L (0 to 15) is set in the ``GROUP_LIMIT`` register and is 15 after reset.
The group lists go to the precoder.

The users of one subband form a set.
You load a set over the channel stream.
The block correlates all pairs of users, ranks the users by their proportional-fair (PF) metric, places them into groups in rank order and sends the group lists on the group stream.
Two sets are held at once, and one set loads while the other is processed.
A 64-user set is processed in fewer than 17,500 cycles of the 900 MHz core clock.

The block is built on ASAP7 as one flat level, ``ugs``, with about 69,000 standard cells and seven SRAM macros.
The ports, stream formats, registers and the outcomes of collisions and resets are specified in *UGS interface*.
This document describes release 1.2 of ``ugs``.
Release 1.1 added the group size limit L, and at L = 15 the group lists are those of release 1.0, bit for bit, with the same cycle counts.
Release 1.2 repairs the reset copies, the register crossing and ``STATUS[1]`` (see Clocks, resets and scan), and is a new layout of that RTL (run route-6).
The testbench, synthesis and layout figures below come from runs of release 1.0 (bench-1, lanes-1, place-4 and route-5) unless another run is named, and the README gives release 1.2's.

Units and data flow
===================

The loader writes each user's channel vector into the channel memory and its PF metric into the ranking unit.
The fetch unit walks the pass table, reads the channel memory and fills the operand register file.
The register file feeds one shared user and eight partners to the lanes, which accumulate complex inner products over the 64 antennas.
The normalizer truncates the results, stores a correlation value for each pair and sends conflict updates to the conflict memory.
Once a set is correlated, the grouping unit takes its users in rank order and places them into groups, and the output unit sends the lists.

.. list-table::
   :header-rows: 1
   :widths: 20 22 40 18

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - Loader
     - ``ugs_loader``
     - channel stream to channel memory, sample saturation, PF metrics, framing checks
     - in sequencing
   * - Channel memory
     - ``ugs_chan_mem``
     - four ``fakeram_256x128`` behind ``ugs_sram_256x128``
     - macros
   * - Fetch
     - ``ugs_fetch``
     - pass table, channel memory reads, register file writes and read addresses
     - in sequencing
   * - Register file
     - ``ugs_opreg``
     - 16 entries of 64 bits, three write ports, nine 16-bit read ports
     - 10,000
   * - Lanes
     - ``ugs_lane`` (8 instances)
     - complex multiply-accumulate with 22-bit accumulators
     - 21,000
   * - Normalizer
     - ``ugs_norm``
     - norm store, truncation, conflict compare, 16-bit correlation value
     - 6,000
   * - Correlation memory
     - ``ugs_corr_mem``
     - two ``fakeram_256x64`` behind ``ugs_sram_256x64``
     - macros
   * - Conflict memory
     - ``ugs_conf_mem``
     - ``fakeram7_128x64`` behind ``ugs_sram_128x64``, read-modify-write
     - in sequencing
   * - Ranking
     - ``ugs_rank``
     - insertion sort of PF metrics, one rank list for each set slot
     - 7,000
   * - Grouping
     - ``ugs_group``
     - one user a cycle into eight groups of up to L + 1
     - in sequencing
   * - Output
     - ``ugs_out``
     - group stream with two-entry skid buffer
     - in sequencing
   * - Sequencer
     - ``ugs_seq``
     - set slot states and phase control
     - in sequencing
   * - APB and crossing
     - ``ugs_apb``, ``ugs_cdc``
     - registers, memory read windows, clock-domain crossing
     - in sequencing
   * - Sequencing, grouping and APB
     - (the units marked above)
     - 
     - 8,000
   * - Total
     - ``ugs``
     - 
     - 52,000

The datapath from fetch to normalizer, with the channel and correlation memories, sits under the sub-top ``ugs_corr``.
The estimates come from the requirements.
The estimate of 52,000 cells corresponds to about 6,100 um² of cell area.

By unit, synthesis of the release 1.0 RTL (run place-4) counts 11,670 cells for the register file, 23,440 for the lanes, 10,446 for the normalizer, 9,962 for ranking and 13,807 for the rest.
The normalizer and ranking are furthest over their estimates, because the norm store (64 x 15 bits) and the sorted list (64 entries of metric and index for each slot) are flops.
The lane count stays 8 all the same, since no other admissible count meets its cycle target.

The lane count is the parameter ``LANES`` of ``ugs``.
It is 8, and the RTL accepts 6 to 8.
The section on the cycle budget explains why it stays at 8.

Set slots
=========

The channel memory, the conflict memory and the ranking unit each hold two set slots, 0 and 1.
Sets use the slots alternately, 0, 1, 0, 1, and each slot steps through the states below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning and exit
   * - free
     - Holds no set. When this slot is next in turn, it becomes loading (and ``STATUS[0]`` rises) once the loader takes the first beat of a set. That beat can have been taken from the stream earlier and held in the loader's input register until the slot was free.
   * - loading
     - The loader writes the set. It becomes loaded after the set's last beat has been written.
   * - loaded
     - Waits for the correlator. It becomes correlating when the correlator is idle, the previous set has started, and ``CTRL.HOLD`` is 0.
   * - correlating
     - The pass table runs on this slot. It becomes correlated when the last conflict update of the set has been accepted.
   * - correlated
     - Waits for the grouping unit. It becomes grouping when that unit is idle and this slot is next in turn.
   * - grouping
     - The grouping unit reads the conflict rows in rank order, and the output unit then scans the set's rank list. It becomes free when the output unit has read the set's last rank entry, which is after the read of the last conflict row.

The threshold ``T`` is latched when a set starts correlating and travels with the set through the lanes and the normalizer.
A write to ``THRESH`` during a set therefore applies to the next set to start.
At the same start the 64 conflict rows of the slot are cleared, before any conflict update of the set.
Grouping of a set runs while the next set correlates, and the output of a set follows its grouping.

The group limit L is latched by the grouping unit on its start pulse, one cycle after the sequencer launches grouping of the set.
A ``GROUP_LIMIT`` write that the core has applied before the cycle of that pulse applies to the set.
A write applied in that cycle or later applies to the next set to start grouping.
This boundary is one cycle later than that of ``THRESH``, whose value is taken in the launch cycle of the correlation itself.
L is latched in the grouping unit rather than in the sequencer so that the change stays inside that unit.

A slot is not freed when grouping starts, because a set loaded into it could then start correlating and clear conflict rows that grouping has not yet read.
In a sustained run the grouping of set k frees its slot early in the correlation of set k+1, and set k+2 then needs about 1,024 cycles to load, well inside the 16,640 cycles of set k+1.

Pass schedule
=============

A pass is 64 cycles.
In each cycle the shared user's antenna is broadcast to all lanes, each lane takes the same antenna of its own partner, and each lane accumulates one pair over the 64 antennas.
The passes of a set with users 0 to N-1 run in this order:

#. Norm passes n = 0 to 3. Lane l takes user 8n+l and multiplies it by itself. A norm pass with 8n ≥ N is skipped.
#. Shared users 63 down to 32, four passes p = 0 to 3 each. Lane l takes partner ``(s + 8p + l) mod 64``, and lane 0 of pass 0 computes the norm of s itself.
#. Shared users 31 down to 0, four passes each. Lane l takes partner ``(s + 1 + 8p + l) mod 64``.

A shared user s ≥ N is skipped.
A lane whose partner is N or more is invalid and its result is discarded, and a pass whose lanes are all invalid is skipped.
A shared user below 32 takes the partners s+1 to s+32, and one of 32 or more takes s+1 to s+31.
Each of the 2,016 pairs is thus computed once.
The norms of users 0 to 31 come from the norm passes and those of 32 to 63 from their own first pass, where the normalizer takes lane 0 first.
This order has each norm ready before a pair needs it.

For example, in a 64-user set shared user 40 has passes 96 to 99 of the set and shared user 5 has passes 236 to 239.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Shared
     - Pass
     - Partners in lanes 0 to 7
   * - 40
     - 0
     - 40 (norm), 41, 42, 43, 44, 45, 46, 47
   * - 40
     - 1
     - 48 to 55
   * - 40
     - 2
     - 56 to 63
   * - 40
     - 3
     - 0 to 7
   * - 5
     - 0
     - 6 to 13
   * - 5
     - 1
     - 14 to 21
   * - 5
     - 2
     - 22 to 29
   * - 5
     - 3
     - 30 to 37

The pair (3, 40) is therefore computed in pass 3 of shared user 40, lane 3, with the higher index shared.
A 10-user set runs the norm passes 0 and 1, pass 0 of shared users 8 down to 0, and pass 1 of shared user 0, which is 12 passes or 768 cycles.
Shared user 9 has no valid partner and runs no pass.

For a general lane count each shared user takes ceil(32 / LANES) passes over the same partners in the same order, and there are ceil(32 / LANES) norm passes.

Cycle budget
------------

A 64-user set takes 4 norm passes and 64 x 4 shared passes, 260 passes or 16,640 cycles.
The grouping (64 cycles) and the output of a set run under the passes of the next set.

The output unit scans the rank list from its start once for each non-empty group and once for the unplaced users, one user a cycle, and each scan ends at the last user of its list.
A 64-user set needs at least 100 scan steps (eight single-user groups and 56 unplaced users, 1 + 2 + ... + 8 + 64) and at most 540 (nine lists that end at ranks 55 to 63).
For example, a 64-user set without conflicts needs 16 + 32 + 48 + 64 = 160 scan steps at L = 15 (four groups of 16) and 100 at L = 0.
T, L and the channel data change the scan, but not the pass cycles or the N cycles of grouping.

In a sustained run with both streams open, the interval between the completions of two successive sets (the last group word of each) is the pass cycles of the second set, plus a turnaround between the two sets, plus the difference between their output scans.
The turnaround, in which the last pass drains through the lanes and the normalizer and the next set starts, is about 35 cycles.
It grows to about 60 cycles at 8 lanes when every lane of the last pass flags a conflict, because a set is correlated only once its conflict updates have been accepted.
Two scans differ by at most 540 - 100 = 440 cycles, so the interval exceeds the pass cycles by up to about 500 cycles.
The worst case is a set of 540 scan steps behind one of 100.
An example at T = 16 and equal PF metrics alternates a set of 64 alike users with one whose users 0 to 7 conflict with each other, users 8 to 55 conflict with each of 0 to 7, and user 56 + g (g = 0 to 7) conflicts with users 0 to g - 1 but not with g to 7.
Its group g then holds users g and 56 + g, and 48 users are unplaced.
At 8 lanes the worst-case interval is about 17,140 cycles, which leaves about 360 cycles (2%) against the 17,500-cycle target.
``tests/budget/run.sh`` runs this example at 6, 7 and 8 lanes and measures 25,441, 21,288 and 17,141 cycles (run budget-1).
The interval is specified for 64-user sets only.

Because the requirement pairs the 17,500 cycles with double buffering, the target bounds this interval (the testbench figure ``set_cycles``, the largest interval of its run) and not the latency of one set.
On the testbench's workload of random clustered sets ``set_cycles`` is 16,914 (run bench-1).
For an idle block, the time from a set's first beat to its last group word adds about 1,024 cycles of loading and the set's own grouping and output scan.
It is about 17,900 to 18,350 cycles for a 64-user set at 8 lanes, from the fewest to the most scan steps.
The testbench reports it as ``set_latency``, and it has no target.

The target scales as 17,500 x 8 / LANES.
The worst-case interval below adds 440 cycles and the turnaround to the pass cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Passes
     - Pass cycles
     - Worst-case interval
     - Target
     - Met
   * - 6
     - 390
     - 24,960
     - about 25,440
     - 23,333
     - no
   * - 7
     - 325
     - 20,800
     - about 21,290
     - 20,000
     - no
   * - 8
     - 260
     - 16,640
     - about 17,140
     - 17,500
     - yes

At 6 and 7 lanes the ceiling ceil(32 / LANES) leaves lanes idle in the last pass of each user, and the cycle count falls more slowly than the target rises.
Fewer lanes of the last pass can flag a conflict there, so the turnaround stays below about 50 cycles.
Every functional test of the testbench passes at 6 and 7 lanes, where its workload gives ``set_cycles`` of 25,229 and 21,070 (run lanes-1).
Lane counts of 9 and 10 cannot be fed by the register file (see below).
LANES therefore stays at 8.
A first synthesis whose size is nearer another admissible value does not change this, because no other value meets its target.

Register file and fetch
=======================

The register file ``ugs_opreg`` is built from standard-cell flops and multiplexers and is placed in a region of its own.
It holds 16 entries of 64 bits, each with four antennas of one user.
Each of its nine read ports has a registered 6-bit address (4-bit entry, 2-bit antenna), and the port's 16 bits reach a lane input register in the same cycle.
One read port serves the shared user and eight serve the partners.

.. Generated by scripts/regfile_table.py from build/flow/checks/regfile_ss.txt and build/flow/views/timing_func_ff.rpt. Do not edit.

The register file has 9,254 cells of 1,578.0 um² in its 4,060.2 um² region (38.9% of it), run route-5.
Slacks are in ps, setup at SS and hold at FF, on the final layout with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Read port
     - Feeds
     - Lane input pins
     - Setup slack, SS
     - Hold slack, FF
   * - 0
     - shared user, every lane
     - 128
     - +209.6
     - +71.0
   * - 1
     - partner of lane 0
     - 16
     - +389.8
     - +73.6
   * - 2
     - partner of lane 1
     - 16
     - +412.3
     - +77.3
   * - 3
     - partner of lane 2
     - 16
     - +432.6
     - +70.1
   * - 4
     - partner of lane 3
     - 16
     - +388.7
     - +77.7
   * - 5
     - partner of lane 4
     - 16
     - +432.1
     - +63.4
   * - 6
     - partner of lane 5
     - 16
     - +454.3
     - +68.4
   * - 7
     - partner of lane 6
     - 16
     - +391.4
     - +72.1
   * - 8
     - partner of lane 7
     - 16
     - +379.4
     - +76.8

Each stream moves to a new entry each four cycles, and because all streams start a pass on the same antenna, all nine move on the same cycle.
With three write ports, only three streams can receive their next entry in the last cycle before that turnover.
The other streams must be written ahead, into a second entry, while the current one is still being read.
Three single-buffered streams and LANES - 2 double-buffered ones need 2 x LANES - 1 entries and LANES + 1 read ports.
At LANES = 8 that is 15 of the 16 entries and all nine ports.
Nine or 10 lanes would need a larger register file.

Within each four-cycle window (cycle c = antenna index mod 4) the fetch unit writes the entries for the next four antennas as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Cycle
     - Streams written
     - Buffering
   * - 0
     - lanes 0 and 3
     - double
   * - 1
     - lanes 4 and 5
     - double
   * - 2
     - lanes 6 and 7
     - double
   * - 3
     - shared, lane 1, lane 2
     - single

A single-buffered entry is read for its fourth antenna in cycle 3 and rewritten at the end of that cycle, in time for cycle 0 of the next window.
Each write takes its data from a separate channel memory read, issued a fixed number of cycles earlier (the macro's latency and its output register), which selects one half of the 128-bit row.
The fetch therefore reads at most three of the four macros in a cycle.

The reads of one window are conflict-free because all streams in a window belong to the same pass and read the same antenna group g.
User u's group g is in macro ``(u + g) mod 4``.
Relative to the shared user's macro, lane l reads macro offset ``(l + 1) mod 4`` when s < 32 and ``l mod 4`` when s ≥ 32, because 8p and the wrap of 64 are multiples of 4.
The pairs (0, 3), (4, 5) and (6, 7) then have offsets {1, 0}, {1, 2}, {3, 0} for s < 32 and {0, 3}, {0, 1}, {2, 3} for s ≥ 32.
The group of cycle 3 (shared, lane 1, lane 2) has offsets {0, 2, 3} for s < 32 and {0, 1, 2} for s ≥ 32.
A norm pass reads lane l's user 8n+l at offset ``l mod 4`` from user 8n, as in the s ≥ 32 case.
The argument holds for any s, p and g.
It therefore also holds in the last window of a pass, which fetches the first entries of the next pass, whatever kind of pass that is.

At 6 and 7 lanes a lane's offset depends on the pass, because 6p and 7p are not multiples of 4.
The table above is for LANES = 8, and at 6 or 7 lanes the fetch must choose its write groups for each pass.

The loader writes a row only into a macro that the fetch does not read in that cycle, and it holds up to two rows while it waits.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Instance
     - Master
     - Contents
   * - ``u_corr.u_chan_mem.u_chan_mem0`` to ``u_chan_mem3``
     - ``fakeram_256x128``
     - channel vectors of both set slots
   * - ``u_corr.u_corr_mem.u_corr_mem0``, ``u_corr_mem1``
     - ``fakeram_256x64``
     - correlation values of the last correlated set
   * - ``u_conf_mem.u_sram.u_macro``
     - ``fakeram7_128x64``
     - conflict rows of both set slots

Each macro sits behind a wrapper (``ugs_sram_256x128``, ``ugs_sram_256x64``, ``ugs_sram_128x64``) that holds a ``u_macro``.
The macros have a read latency of one cycle and no write mask, and a write reads the old data.
Their read data is not held after a cycle without a read.
Each wrapper registers ``rd_out`` (or a multiplexer of it) before any other logic.
The kit has no simulation model for ``fakeram7_128x64``, and the testbench has models of all three masters with a plain write.

Channel memory
--------------

User u's antenna group g (antennas 8g to 8g+7, g = 0 to 7) is in macro ``(u + g) mod 4``, at row ``slot x 128 + 2u + (g >> 2)``.
A row holds eight antennas, antenna 8g+k in bits [16k+15:16k], with I in the low byte and Q in the high byte as on the channel stream.
Each user therefore has two rows in each macro, groups g and g+4.
Rows 0 to 127 of each macro belong to slot 0 and rows 128 to 255 to slot 1.
The memory is single-ported, and fetch reads have priority over loader writes.

Correlation memory
------------------

Each pair has a fixed value slot v (0 to 2,047), given by its shared user s and the partner's distance k from s (defined below).
It is ``v = (63 - s) x 32 + k - 1`` for s < 32 and ``v = (63 - s) x 32 + k`` for s ≥ 32, which at 8 lanes is ``(63 - s) x 32 + 8p + l`` for pass p and lane l.
Bit 10 of v selects the macro, bits 9 to 2 the row, and bits 1 to 0 the field, which occupies bits [16f+15:16f] of the row.
Macro ``u_corr_mem0`` thus holds the passes of shared users 63 to 32 and ``u_corr_mem1`` those of 31 to 0.
At 8 lanes each pass writes its two rows whole.
Invalid lanes and the norm slot (s ≥ 32, k = 0) are written as 0, and so are the rows of skipped passes.
After a set has finished, every row belongs to that set.

A pair (a, b) with a ≠ b is found from ``d = (b - a) mod 64``.
If a < 32 and 1 ≤ d ≤ 32, or a ≥ 32 and 1 ≤ d ≤ 31, then s = a and k = d.
Otherwise s = b and ``k = (a - b) mod 64``.
The pass and lane follow from k, with p = (k - 1) div LANES and l = (k - 1) mod LANES for s < 32, and p = k div LANES and l = k mod LANES for s ≥ 32.
For example, pair (3, 40) gives s = 40 and k = 27, which is v = 763 (macro 0, row 190, field 3), computed at 8 lanes in pass 3, lane 3.

Normalizer writes have priority over APB reads.

Conflict memory
---------------

Row ``slot x 64 + u`` holds user u's conflict row for that set slot.
Bit j is set when users u and j conflict.
The rows are symmetric and the diagonal is 0.
Each conflict is recorded by read-modify-write, OR-ing a 64-bit mask into a row.
The clear at a set's correlation start and the read-modify-writes have priority over grouping reads, which have priority over APB reads.

Arithmetic
==========

The results below are bit-exact, and the reference model must match them.

A sample of -128 (I or Q) is saturated to -127 by the loader and counted in ``SAT_COUNT``.
For shared user s and partner p a lane accumulates, over the 64 antennas, ``Re = sum(Is x Ip + Qs x Qp)`` and ``Im = sum(Qs x Ip - Is x Qp)``.
The norm n of a user is Re with s = p.
After saturation the largest magnitude is 2 x 127² x 64 = 2,064,512, below 2^21, and a 22-bit signed accumulator is exact.
Without the saturation a user of all -128 samples would reach 2^21 and overflow it.

The normalizer shifts each value right by 6 bits, arithmetically, giving a 16-bit signed c'_re and c'_im and a 15-bit unsigned n'.
The shift rounds toward minus infinity and is not symmetric in sign.
The result for a pair would then depend on which user is shared.
For the pair (3, 40), with 40 shared c' is (-66, 6), which gives no conflict at T = 1, and with 3 shared it is (-66, -7), which gives one.
Each pair is therefore taken with the lower index first.
When s > p, the lane's Im is negated before the shift.
Conflicts and stored values then do not depend on the pass table.

Users i and j conflict when ``256 x (c're² + c'im²) ≥ T x n'i x n'j``.
The left side reaches 2^39 for the extreme 16-bit values and the right side stays below 2^38.
The compare is exact on 40-bit unsigned values.
A user whose n' is 0 conflicts with every user, and T = 0 makes every pair conflict.

The stored correlation value is ``min(65535, (c're² + c'im²) >> 14)``.
Since n' is at most 32,258, the Cauchy-Schwarz bound keeps all reachable values at or below 63,517, so the shift of 14 uses almost the full 16 bits.
The saturation remains as a guard and the model applies it.

Ranking and grouping
====================

The ranking unit sorts the users of a set by insertion as they arrive, in descending PF metric with ties to the lower user index.
It keeps one rank list for each set slot.

The grouping unit takes the users in rank order, one a cycle.
A user goes into the lowest group g (0 to 7) that has fewer than L + 1 members and no member whose bit is set in the user's conflict row.
L is the value of ``GROUP_LIMIT`` latched when the set starts grouping (see Set slots).
A user that fits no group is unplaced.
An empty group has room and no conflicting member, so a user is never placed above an empty group.
The non-empty groups are therefore groups 0 to G-1 at any L.
The conflict row is read one cycle ahead into a register.
The loop ANDs it with the eight 64-bit group masks, reduces each result to one bit, combines these with the room flags, picks the lowest free group and sets the user's bit in that group's mask from a one-hot decode prepared a cycle ahead.
The loop waits in any cycle in which the conflict memory serves a clear or a read-modify-write of the other slot.

Clocks, resets and scan
=======================

The core clock ``clk`` runs at 900 MHz (1.111 ns).
The APB clock ``pclk`` runs at 100 MHz and is asynchronous to ``clk``.
Configuration and status live in the core domain alone.
The ``pclk`` domain holds only the bus state and the held address and data of the transfer, and it reaches the core through a four-phase request and acknowledge handshake built from two-flop synchronizers (``ugs_sync``).
The held data registers on both sides have no reset and load only when a new transfer needs them.

Each reset port drives a reset synchronizer of its own clock (``ugs_reset_sync``), which asserts asynchronously and releases through two flops.
Every other flop takes a synchronous, active-high reset from that synchronizer.
It can then map to an ASAP7 scan flop, which has no reset pin.

Three flops are the exception.
``s_axis_ch_tready``, ``m_axis_grp_tvalid`` and ``apb_pready`` are cleared asynchronously by the raw reset port of their domain.
A synchronous reset would leave them asserted for up to a cycle after the reset is asserted, or for the whole reset if the clock is stopped, so a port could accept a transfer into logic that is in reset.
They are scanned through a multiplexer ahead of D.
The synchronizers have no reset.

Each domain also keeps a copy of the other domain's reset, which its logic reads like any other synchronized input.
The reset port clears a reset synchronizer on the other clock at once, which releases two edges after the port rises, and a two-flop synchronizer on the same clock passes its output on (``u_core_ready_sync`` on ``pclk``, ``u_apb_ready_sync`` on ``clk``).
The other domain's logic therefore sees the copy change only at an edge of its own clock, at the second or third edge after the port falls and at the fourth or fifth edge after it rises.
A pulse shorter than a period of the other clock is still seen, because the reset synchronizer holds the copy low until two edges after the release.

The APB side ends a transfer with ``apb_pslverr`` while its copy of the core reset is low, and also when the copy has been low at any time since the transfer's setup phase.
The core arms for a request only after it has seen the request line low, so a request left high by a transfer that a reset cut short is not served.
After a core reset it arms only once it has also seen the APB side's copy of the core reset low, through one more synchronizer on ``clk`` (``u_cdc.u_core_ready_sync``).
A request raised between the core reset and the moment the APB side sees it is therefore never served, and that transfer fails on the APB side.
While the core's copy of the APB reset is low, the core takes no new request.
An access that it had already started is finished, its acknowledge is dropped, and a new request is served after it.

The effect of each reset at the ports and its minimum length are given in *UGS interface*, section Resets.

Clock gates are ``ICGx1`` cells behind ``ugs_clock_gate``, with the test enable on ``scan_en``.
Each register file entry, lane accumulator set and group mask has a separate clock gate.

The ``clk`` tree is rooted at the ``clk`` pin in the middle of the south edge.
It uses LVT ``BUFx12`` for the root and trunk and ``BUFx8`` at the leaves, and it routes on M4 to M7.
The tree is built with clock wires estimated on M5 (19 mohm/um), because the kit's default estimate of 51 mohm/um makes the tree deeper than the routed wires need.
The SRAM clock pins are taken off the clock net before the tree is built.
Each SRAM is then hung on the register tree through a ``BUFx12`` of its own, placed at the nearest ungated register and fed from two levels above that register's leaf, so that the SRAM is clocked with the registers it exchanges data with.
The 287 clock gates are balanced against the ungated registers by the tree builder.
A tree buffer that stands more than 30 um from the centre of its sinks is moved halfway between its driver and that centre, because one long wire to the loader's corner clocked the channel stream registers outside the port window.
``pclk`` has a tree of its own for its 74 registers.
``flow/scripts/report_clocks.tcl`` and ``scripts/check_clocks.py`` report the insertion delay and skew of each clock at each corner, overall and at the port registers.

Scan is muxed-D with ASAP7 ``SDFH`` flops, which are swapped and stitched by the flow's OpenDB scripts.
There are nine chains.
``scan_in[7:0]`` to ``scan_out[7:0]`` are on ``clk`` and ``scan_in[8]`` to ``scan_out[8]`` is on ``pclk``.
No chain crosses clocks.
The reset synchronizers are not scanned, and no chain ends on the first stage of a synchronizer.
In the RTL ``scan_in`` is unused and ``scan_out`` is tied low.
Chains are first stitched by location after global placement.
Once the tree is built, each chain is ordered again by the leaf buffer that clocks its flops, so that most neighbours in a chain share a leaf and their shift path needs no hold buffer (``flow/scripts/scan_reorder.tcl``).
A chain keeps its flops, ports, length and clock, and its first and last flops stay nearest its ports.
Each ``scan_in`` enters through three ``HB4`` delay cells ahead of its port buffer.
The first flop of a chain stands behind a clock gate and is clocked after the mean arrival that the shift budget counts from, so with the port buffer alone its hold check missed.

``scan_en`` enters through eight ``HB4`` delay cells and a port buffer, followed by a tree of ``BUFx4f`` buffers built by location, each driving at most 16 SE or clock-gate test-enable pins.
The delay cells hold the shift-mode hold check at the ``clk`` registers, whose clock arrives about 300 ps after the mean ``pclk`` arrival that ``scan_en`` is timed from.
The small leaf nets keep the routed SE slews under the 320 ps limit, which nets of up to 106 pins exceeded.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - pclk
     - Case analysis
   * - ``func``
     - 1.111 ns
     - 10 ns, asynchronous to clk
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``rst_n`` = 1, ``presetn`` = 1, ``scan_en`` free

The clock names are ``clk`` and ``pclk`` in both modes.
In ``shift``, ``scan_en`` is left free under its 4 ns budget rather than set to 1.
This keeps its net to the scan flops and clock gates timed, and keeps the gated flops clocked in the timer, because OpenSTA passes no clock edge through an ASAP7 clock gate whose test enable is held at 1.

The flow times ``shift`` after ``func`` at the tree and at global route, at SS and FF, each mode in a session of its own (``flow/scripts/shift_hold.tcl``).
Hold is repaired with these margins.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``func``
     - ``shift``
   * - After the tree (``cts.tcl``, ``shift_hold.tcl``)
     - 10 ps
     - 10 ps
   * - Global route (``global_route.tcl``, ``shift_hold.tcl``)
     - 20 ps
     - 10 ps
   * - Extracted routed layout (``eco.tcl``)
     - 0 ps
     - not repaired, reported only

The shift margin is ``SHIFT_HOLD_MARGIN`` in the Makefile.
The release 1.1 ECO (``eco/eco.mk``) runs ``eco.tcl`` in both modes on its extracted layout, and repairs ``func`` hold with no margin and ``shift`` hold with 10 ps.

Floorplan
=========

North is up.
The macros are placed around the register file.
The channel memory feeds it from the north, and the lanes sit on either side of it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Area
     - Contents
   * - North, west of centre
     - The four channel SRAMs in one row, flush with the north edge, in two pairs whose pin edges face each other across a 14 um channel (orientations R0 and MY only)
   * - Centre, under the SRAM row
     - Register file region, with the fetch unit beside it
   * - Either side of the register file
     - Lanes 0 to 3 to the west and 4 to 7 to the east, each lane within about 35 um of the register file
   * - East edge
     - Correlation SRAMs and the conflict SRAM in a column flush with the east edge, south of the keep-out, pins facing west
   * - East, beside that column
     - Normalizer, grouping and output
   * - West
     - Loader and ranking, below the SRAM row
   * - South centre
     - APB, crossings and sequencer
   * - Northeast corner
     - 20 x 20 um keep-out
   * - Edges
     - Channel stream pins on the west edge, group stream pins at the south end of the east edge below the SRAM column, APB, clock, reset and scan pins on the south edge, none on the north edge

The macro footprints from the abstract views give 4 x 16.72 x 84 + 2 x 16.72 x 42 + 16.72 x 21.6 = 7,384 um² (estimate).
With about 6,100 um² of cells the core needs 13,484 / 0.53 = 25,440 um² at 53% utilization, counting cells and macros over the core.
At an aspect of 1.2 that is a core near 145 um wide by 174 um tall.
The channel SRAM row is then 4 x 16.72 + 14 = 80.9 um wide and 84 um deep, and the east column is 2 x 42 + 21.6 + 2 x 0.768 = 107.1 um tall under the 20 um of the keep-out.
Scanned flops alone account for about 2,440 um², which leaves an average of about 0.08 um² for the other cells.
ASAP7 blocks also grow by 8 to 24% from the scan netlist to routing.
The first synthesis fixes the outline, and the floorplan leaves room for that growth.
With the synthesized 8,981 um² of cells (before scan) the core is 160.7 um wide by 192.2 um tall, an aspect of 1.196 and a starting utilization of 52.97% (run place-4).
After scan and placement the utilization is 54.68%.

Macro gaps are either 0 or at least 14 um, because a narrower row gets no tap cells.
The SRAMs of the east column are the exception, 0.768 um apart (one supply pitch), which holds no row.
Abutted, the lowest output pin of each upper SRAM (``rd_out[0]``, 48 nm above its edge) would sit closer to the lower SRAM's M4 obstruction than the spacing rule allows.
The keep-out at the northeast corner is reserved for the SoC's thermal monitor and holds no cells, no routing on M1 to M4 and no power grid on M1 to M4.
Signals route on M1 to M7.
The grid has M1 and M2 rails, M5 and M6 straps with a macro grid onto the SRAMs' M4 supply pins, and M7 straps, which are the block's supply pins.
Pins, macros, regions and blockages are placed by scripts that find their objects by query.

Timing plan
===========

Timing holds at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 33 ps setup and 8 ps hold uncertainty and 5% OCV on cells and nets.
A ``clk`` cycle leaves 1,078 ps after uncertainty.
Cells are LVT, including flops and clock buffers.
SLVT is used only where timing repair needs it, planned under 20% and never over 28% of cells.

The register file read is the worst path.
It runs from the read address flop through a select that was decoded a cycle early, a 64-to-1 AND-OR tree and the wire to the lane, into the lane input flop.
The partner ports have up to 35 um of wire.
The shared port's 16 bits go to all eight lanes, to the far lane of either side, so its wire is budgeted at about 90 um.
Each read port's address flops are placed in the register file region.

.. list-table::
   :header-rows: 1

   * - Register file read, shared port
     - Allocation (ps)
   * - address flop clock-to-out and capture setup
     - 120
   * - select gate
     - 80
   * - 64-to-1 AND-OR tree
     - 450
   * - 90 um wire with repeaters
     - 300
   * - OCV and margin
     - 128
   * - Total
     - 1,078

The grouping loop is the second critical path.
It runs from the group mask flops through the AND with the conflict row, the 64-bit reduction, the combine with the room flags and the priority pick of eight, to the mask update and the enable of the mask's clock gate.
The reduction and the pick are the deep part, about ten levels of logic, and the one-hot decode of the user's bit is prepared a cycle ahead to keep it off the loop.
Since release 1.1 each room flag compares the group's 5-bit member count with L, where release 1.0 tested one bit of the count.
No timing report yet isolates this loop, so its slack with the compare has not been measured.
If the loop fails timing, a registered full flag for each group takes the compare off it again.

Lane products and accumulation take two pipeline stages, and the normalizer's multipliers take at least four.

The SRAM clock-to-out is 218 ps in the kit's views, which are typical-only.
The plan derates it by 10% to 240 ps at SS (estimate), which leaves about 830 ps before the wrapper's output register.
No logic is placed between the macro and that register, because the slow-corner figure is not known.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Time left in the block
   * - channel stream, both directions
     - 500 ps
     - 578 ps
   * - group stream, both directions
     - 445 ps
     - 633 ps
   * - APB, each way
     - 4 ns
     - 5.97 ns
   * - scan ports in ``shift``
     - 4 ns
     - 5.97 ns

Port delays count from the mean clock arrival at the port registers.
Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF.
Because each port has its flop at the edge, a port budget covers one flop and the wire to the pin.
The skid buffer of the group stream lets ``m_axis_grp_tready`` steer only that buffer.

Each clock-domain crossing has a bounded delay in the constraints and an entry in the crossing list of the sign-off configuration.

Decisions after the plan review
===============================

The following decisions depart from the plan as it was reviewed.

* The correlation memory gives each (shared, pass, lane) a fixed value slot, 2,048 slots in 512 rows, instead of packing the 2,016 values into 504 rows. The address of a pair then depends only on the pair and not on the size of the set, and the slots fill the 512 rows of the two macros.
* All configuration is held in the core domain, and the ``pclk`` domain holds only the bus state and the held address and data. Two copies of a register would disagree after one domain is reset alone.
* The conflict rows of a slot are cleared at the start of its correlation, with the first conflict request of the set, rather than spread over the norm passes. This puts the clear ahead of all updates by construction.
* ``CTRL.HOLD`` holds the start of the next correlation rather than only its pair passes. A single condition in the sequencer is enough, and once the correlation in progress has ended the conflict rows of both slots stay unchanged.
* Each SRAM output is registered in its wrapper, rather than only when the timing leaves less than 100 ps, because the SRAM timing is typical-only.
* The stored correlation value uses a shift of 14, which places the largest reachable value just under the 16-bit limit.
* The RTL accepts 6 to 8 lanes rather than the 6 to 10 of the requirements, because the register file cannot feed 9 or 10.
