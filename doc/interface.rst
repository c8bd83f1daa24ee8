=============
UGS interface
=============

You load user sets into the block over the channel stream and receive each set's groups on the group stream, both on the core clock ``clk``.
You configure the block, read its status and read its memories over APB on ``pclk``.
Everything in this document is seen at the ports of ``ugs``, and the testbench checks it there.
This document describes release 1.2 of ``ugs``.
Release 1.1 added the ``GROUP_LIMIT`` register at 0x01C, which sets the largest group size.
At its reset value the group stream carries the frames of release 1.0, bit for bit and with the same timing.
Release 1.2 has the ports and registers of release 1.1, and changes how the register crossing meets a reset of either domain and when ``STATUS[1]`` is set (see Resets and Registers).

Ports
=====

All stream and APB signals are sampled and driven on the rising edge of their clock.
Every data input is registered at the edge and every output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 22 10 22

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - core, 900 MHz
     - south
     - 
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low
     - south
     - 
   * - ``pclk``
     - in
     - 1
     - APB, 100 MHz, asynchronous to ``clk``
     - south
     - 
   * - ``presetn``
     - in
     - 1
     - asynchronous, active low
     - south
     - 
   * - ``s_axis_ch_tdata``
     - in
     - 64
     - ``clk``
     - west
     - 500 ps
   * - ``s_axis_ch_tuser``
     - in
     - 16
     - ``clk``
     - west
     - 500 ps
   * - ``s_axis_ch_tlast``
     - in
     - 1
     - ``clk``
     - west
     - 500 ps
   * - ``s_axis_ch_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - 500 ps
   * - ``s_axis_ch_tready``
     - out
     - 1
     - ``clk``
     - west
     - 500 ps
   * - ``m_axis_grp_tdata``
     - out
     - 32
     - ``clk``
     - east
     - 445 ps
   * - ``m_axis_grp_tlast``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axis_grp_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``m_axis_grp_tready``
     - in
     - 1
     - ``clk``
     - east
     - 445 ps
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - 4 ns
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - south
     - 4 ns
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - south
     - 4 ns
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - 4 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - 4 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - 4 ns
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - south
     - 4 ns
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - 4 ns in ``shift``
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (bits 7 to 0), ``pclk`` (bit 8)
     - south
     - 4 ns in ``shift``
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (bits 7 to 0), ``pclk`` (bit 8)
     - south
     - 4 ns in ``shift``

The ports appear in the module header in the order of this table.
A budget is the external delay of the port against its clock, in the ``func`` mode unless stated, and a stream's budget applies to both directions of its handshake.
``scan_en`` must be 0 in functional operation.
In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0, and the chains are inserted in the netlist.

Channel stream
==============

The channel stream follows AXI4-Stream.

A user is 16 beats.
Beat b (0 to 15) carries antennas 4b to 4b+3, antenna 4b+k in ``tdata[16k+15:16k]``.
Within an antenna, I is the low byte and Q the high byte, both signed 8-bit values.
``tuser`` carries the user's PF metric as an unsigned 16-bit value, and only the value on the user's first beat is used.
``tlast`` marks the last beat of the set, which is beat 15 of its last user.
A set holds 1 to 64 users, numbered 0 to N-1 in the order they arrive.

For example, if antenna 5 of a user has I = -3 and Q = 17, beat 1 of that user carries 0x11FD in ``tdata[31:16]``.

A sample of -128 in I or Q is taken as -127 and counted in ``SAT_COUNT``.
Saturated samples are counted in every beat taken, including a partial user that a framing error discards.
A beat's samples and framing errors are counted when the loader takes it, which can be later than its transfer on the stream.

The block deasserts ``s_axis_ch_tready`` while its two-row write buffer is full or while no set slot is free for a new set.
The block can take the first beat of the next set before a slot is free, and holds it until one is.
With both slots busy ``tready`` can then stay low until a slot has been grouped.
``tready`` is also low during a core reset and in the first cycle after it.

Framing errors
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``tlast`` on a beat other than beat 15 of a user
     - The partial user is discarded and the set ends with the complete users before it. ``ERRORS.SHORT`` is set. If no complete user remains, the set is dropped and produces no output, uses no sequence number, does not count in ``SET_COUNT`` and leaves the slot turn unchanged.
   * - Beat 15 of the 64th user without ``tlast``
     - The set is closed at that beat as a 64-user set and ``ERRORS.LONG`` is set. The next beat starts a new set.

Group stream
============

The group stream follows AXI4-Stream.
Sets leave in the order in which they arrived, and each set is one frame with ``tlast`` on its last word.
A frame holds these words:

#. A header word, with N (the number of users) in bits [7:0], G (the number of non-empty groups) in [15:8], U (the number of unplaced users) in [23:16] and the set sequence number in [31:24]. The sequence number is the count of sets sent since the core reset before this one, modulo 256 (the first set is 0).
#. For each group g = 0 to G-1, a group word with g in bits [7:0], its member count M (1 to L + 1) in [15:8] and 0 in [31:16], followed by ceil(M / 4) member words. L is the ``GROUP_LIMIT`` value that the set was grouped with.
#. ceil(U / 4) words with the unplaced users, none if U is 0.

The non-empty groups are always groups 0 to G-1, at any L.
The frame does not carry L.
If the precoder must know which L produced a frame, change L only as described in Changing the group size.
A member word holds four user indices, the first in bits [7:0], the next in [15:8] and so on, and unused bytes are 0xFF.
Members and unplaced users are listed in rank order, which is also the order of placement.
For example, a group 1 with members 12, 7, 30, 2 and 41 is sent as 0x00000501, 0x021E070C and 0xFFFFFF29.

The frame below is the first set after a reset, with 10 users, ``THRESH`` = 0 and PF metrics of 900 for user 3 and 100 for all others.
With T = 0 every pair conflicts, so the rank order 3, 0, 1, 2, 4, 5, 6, 7, 8, 9 fills groups 0 to 7 with one user each and leaves users 8 and 9 unplaced.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Word
     - ``tdata``
     - ``tlast``
     - Contents
   * - 0
     - 0x0002080A
     - 0
     - header, N = 10, G = 8, U = 2, sequence 0
   * - 1
     - 0x00000100
     - 0
     - group 0, one member
   * - 2
     - 0xFFFFFF03
     - 0
     - user 3
   * - 3
     - 0x00000101
     - 0
     - group 1, one member
   * - 4
     - 0xFFFFFF00
     - 0
     - user 0
   * - 5 to 16
     - 
     - 0
     - groups 2 to 7 in the same form, with users 1, 2, 4, 5, 6, 7
   * - 17
     - 0xFFFF0908
     - 1
     - unplaced users 8 and 9

The group stream has a two-entry skid buffer, and ``m_axis_grp_tready`` can change in any cycle.
While ``tready`` is low the block holds the frame, and the sets behind it wait.
No word is lost or reordered.
``m_axis_grp_tvalid`` is low during a core reset and in the first cycle after it.

Registers
=========

The APB port has a 12-bit byte address and 32-bit registers.
Only word-aligned addresses are mapped.
All configuration and status registers are held in the core domain.
Every access crosses to it and back and therefore has wait states.
A transfer completes only after the core has performed it, so accesses take effect in bus order.
Bits outside the listed fields read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x55475301
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``HOLD``, reset 0
   * - 0x008
     - ``THRESH``
     - RW
     - [7:0] T, reset 0x20
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] loading, [1] correlating, [2] grouping or output busy, [3] the correlation memory holds a complete set, [14:8] N of the last set that finished correlating, 0 after a core reset
   * - 0x010
     - ``ERRORS``
     - RW1C
     - [0] ``SHORT``, [1] ``LONG``, sticky, reset 0
   * - 0x014
     - ``SAT_COUNT``
     - RO, any write clears
     - [15:0] saturated samples, holding at 0xFFFF, reset 0
   * - 0x018
     - ``SET_COUNT``
     - RO
     - [15:0] sets completed (last group word sent), wrapping, reset 0
   * - 0x01C
     - ``GROUP_LIMIT``
     - RW
     - [3:0] L, the largest group size minus one, reset 0xF
   * - 0x020
     - ``CORR_ADDR``
     - RW
     - [5:0] user a, [13:8] user b, reset 0
   * - 0x024
     - ``CORR_DATA``
     - RO
     - [15:0] stored value of the pair (a, b)
   * - 0x028
     - ``CONF_ADDR``
     - RW
     - [6:0] conflict memory row (slot x 64 + user), reset 0
   * - 0x02C
     - ``CONF_LO``
     - RO
     - bits 31 to 0 of that row
   * - 0x030
     - ``CONF_HI``
     - RO
     - bits 63 to 32 of that row

``STATUS[1]`` is set from the cycle in which a set starts correlating to the cycle in which its correlation ends.
In the next cycle bit 3 rises and bit 2 is set, and bit 1 falls unless the next set starts correlating in that cycle.
Bit 3 is cleared when the next set starts correlating and by a core reset.
With ``HOLD`` at 0, bits 0 to 3 therefore never all read 0 while a set is on its way from loading to its last group word.
A set that is loaded and held back by ``HOLD`` sets none of them.
Writes to read-only registers other than ``SAT_COUNT`` are ignored without an error.

A group holds at most L + 1 users, so ``GROUP_LIMIT`` takes the group size minus one.
Write 15 (0xF, the reset value) for groups of up to 16 users, 3 for up to four users and 0 for one user.
Bits [31:4] are ignored on a write and read as 0.
A write of 16 (0x10) therefore sets L = 0 and gives groups of one user, without an error.
No value removes the limit.
For example, at L = 0 a 64-user set without conflicts and with equal PF metrics forms eight groups of one user (users 0 to 7) and leaves 56 users unplaced, with the header 0x00380840 and a frame of 31 words.

``ID`` reads 0x55475301 in every release.
To tell release 1.1 from release 1.0, read 0x01C.
Releases 1.1 and 1.2 answer without ``apb_pslverr``, and release 1.0 answers with it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - unmapped address
     - ``apb_pslverr``, ``apb_prdata`` 0, a write is ignored
   * - ``CORR_DATA`` read with a = b
     - ``apb_pslverr``, ``apb_prdata`` 0
   * - any access while the core is in reset
     - ``apb_pslverr``, ``apb_prdata`` 0, a write has no effect
   * - every other access
     - no error

Memory windows
--------------

The memories are read through indirect windows.
A read of ``CORR_DATA`` performs a read of the correlation memory at the pair held in ``CORR_ADDR``, and its order of a and b does not matter.
A read of ``CONF_LO`` or ``CONF_HI`` performs its own read of the conflict memory row held in ``CONF_ADDR``.
The stored value of a pair and the conflict rows are defined in *UGS user-grouping scheduler*, sections Arithmetic and Memories.
A pair that includes a user at or above N of the stored set reads as 0.

Reading a complete set
----------------------

The correlation memory holds the last correlated set, and the next set starts to overwrite it as soon as it starts correlating.
``CTRL.HOLD`` stops any new set from starting correlation.
You read a complete set as follows:

#. Write 1 to ``CTRL.HOLD``.
#. Read ``STATUS`` until bit 1 is 0 and bit 3 is 1. A correlation in progress when ``HOLD`` was set runs to its end. If no set has finished correlating since the core reset and none is correlating, bit 3 stays 0 and there is no set to read.
#. Take N from ``STATUS[14:8]``.
#. For each pair a < b < N, write ``CORR_ADDR`` and read ``CORR_DATA``.
#. Write 0 to ``CTRL.HOLD``.

While ``HOLD`` is set, the block still loads sets until both slots are occupied and still groups and sends the sets already correlated.
After that the block takes at most the first beat of the next set, and ``s_axis_ch_tready`` stays low until ``HOLD`` is cleared.
The conflict rows of both slots are also stable while ``HOLD`` is set and ``STATUS[1]`` is 0.

Changing the group size
-----------------------

A set uses the L that the core holds when the set starts grouping (see Collisions and ordering).
To change L at a known set boundary, follow these steps:

#. Write 1 to ``CTRL.HOLD``.
#. Read ``STATUS`` until bits 1 and 2 are both 0. The correlation in progress runs to its end, and every set already correlated is grouped and sent.
#. Write the new value to ``GROUP_LIMIT``.
#. Write 0 to ``CTRL.HOLD``.

Every set that started correlating before ``HOLD`` took effect is grouped with the old L, and every later set with the new L.
The channel stream can stall during these steps, as described under Reading a complete set.

Collisions and ordering
=======================

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Loader writes and fetch reads on one channel memory macro
     - The fetch read goes first and the loader write waits. The loader keeps up to two rows and deasserts ``s_axis_ch_tready`` when both are waiting. No beat is lost or reordered.
   * - Conflict updates, grouping reads and APB reads of the conflict memory
     - Clears and read-modify-writes go first, then grouping reads, then APB reads. Grouping reads only a slot whose correlation has ended and always sees the final rows. An APB read returns the row before or after any update of it, and the order is free. ``CONF_LO`` and ``CONF_HI`` are separate reads and can see different states of a row that is being updated.
   * - Normalizer writes and APB reads of the correlation memory
     - The write goes first. An APB read returns the value before or after the write of its row, and the order is free unless ``HOLD`` is used as described above.
   * - A new set and a slot still in use
     - A slot is free for a new set only after the set in it has been grouped and the output has read its last rank entry. The new set waits, with at most its first beat taken, until then.
   * - A ``THRESH`` write during a set
     - A set uses the T held when it starts correlating. A write that completes before that start applies to it, and a later write applies to the next set that starts correlating.
   * - A ``GROUP_LIMIT`` write during a set
     - A set uses the L held in the cycle in which the grouping unit starts it, one ``clk`` cycle after the sequencer launches its grouping. A write that the core has applied before that cycle applies to the set, and one applied in that cycle or later applies to the next set to start grouping. Seen at the APB port, a write that completes before the start applies to the set, and one whose setup phase begins after the start applies to the next set. A write whose transfer is in progress at the start can apply to either. To change L at a known set, follow Changing the group size.
   * - A ``CTRL.HOLD`` write during a set
     - The correlation in progress completes. ``HOLD`` acts only on the start of the next one.
   * - An ``ERRORS`` write and a new error in the same cycle
     - The new error is kept.
   * - A ``SAT_COUNT`` write and a saturated sample in the same cycle
     - The order is free. The count after the clear may include that sample.

Resets
======

The block has two asynchronous, active-low resets, ``rst_n`` for the core domain and ``presetn`` for the APB domain.
Each may be asserted at any time, alone or together with the other, and its clock need not run while it is asserted.
``rst_n`` must stay low for at least 4 ``clk`` periods and ``presetn`` for at least 4 ``pclk`` periods.

These lengths are enough for every flop, pipeline and handshake that a reset must clear, for the following reasons.

* Every reset synchronizer and the three port handshake flops are cleared asynchronously by the reset port, so a reset takes effect at once, whatever its length.
* After the reset port rises, its synchronizer holds the domain in reset for two or three more edges of its own clock. Every other flop is cleared by a single edge, and every pipeline is therefore clear when the domain leaves reset.
* Each domain sees the other domain's reset through a copy that changes only at an edge of its own clock, the second or third edge after the reset port falls and the fourth or fifth edge after it rises. The copy starts in a reset synchronizer on that clock, which is cleared at once and released two edges after the reset port rises, so a ``rst_n`` pulse of 4.4 ns, shorter than one ``pclk`` period, is still seen by the APB side.
* After a reset of either domain, the core ignores the request line of the crossing until it has seen it low once, so a request left over from before the reset cannot start a transfer. After a core reset it also waits until it has seen the APB side's copy of the core reset low. A request raised between the core reset and the moment the APB side sees it is therefore never served, and that transfer completes with ``apb_pslverr``.
* Four periods leave margin over the minimum pulse width of the asynchronously cleared flops, and they are the lengths at which the testbench checks the resets.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_ch_tready`` and ``m_axis_grp_tvalid`` are low during a core reset and in the first cycle after it.
``apb_pready`` is low while ``presetn`` is low, and an APB access during a core reset completes with ``apb_pslverr``.
An access whose setup phase begins before the APB side's copy of ``rst_n`` rises, at the fourth or fifth ``pclk`` edge after ``rst_n`` rises, completes in the same way, with ``apb_pslverr`` and no effect.
Every access whose setup phase begins five ``pclk`` periods or more after ``rst_n`` rises is served, and the core is then out of reset.

Core reset alone
----------------

``rst_n`` returns the core domain to its reset state.
The set slots become free, and any set being loaded, correlated, grouped or sent is lost.
The registers take their reset values, the set sequence number returns to 0 and ``STATUS[3]`` is cleared.
``GROUP_LIMIT`` returns to 15 with ``THRESH`` and the other registers, so software that uses another group size must write it again after every core reset.
The memory contents are not cleared.
Until a set starts correlating, the windows read the memories as the reset left them.
The APB domain keeps running, and answers accesses during the core reset as listed under Registers.
An access in flight when the reset is asserted either completes in the same way or, if the core's acknowledge reaches the APB side before its copy of the reset falls, completes normally, and a read then returns correct data.
The held data on both sides of the crossing has no reset and loads only for a new transfer.
That data is therefore stable when the core reset is asserted.
A write in flight leaves no lasting effect, because the core reset restores the reset value.

The system must reset the channel estimator's end of the channel stream and the precoder's end of the group stream with ``rst_n``.
Both restart at a set boundary.
The streams carry no start-of-set mark, so a partner that kept running would have the rest of an interrupted set taken as a new set.
A set cut off by the reset has no ``tlast`` on the group stream and is not resumed.

APB reset alone
---------------

``presetn`` returns the APB domain to its reset state.
A transfer in flight is aborted, and a write in flight may or may not have taken effect.
All configuration, including ``THRESH`` and ``GROUP_LIMIT``, is held in the core domain and survives, and both streams continue undisturbed.
An access that the core has already started is finished in the core, and its response is dropped.
While the core's copy of ``presetn`` is low it takes no new request, and after ``presetn`` is released the first transfer waits until the core has finished that access and then completes normally.

Both resets together
--------------------

When both resets are asserted, each domain behaves as described for its own reset, and the block restarts with no set, its reset configuration and an idle APB port.
