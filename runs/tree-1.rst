tree-1: the clock tree read level by level, and scan chains ordered by clock leaf
=================================================================================

tree-1 reads the clock tree of the route-3 placement (flow of commit 88abfce) and orders the scan chains by
the tree. Hold repair after the tree added 2,689 buffers, and 2,437 of them sat on scan shift paths. Each of
those paths ran between two flops on different leaf buffers. When the chains are ordered so that neighbours share
a leaf, the hold repair adds 820 buffers, and setup and hold slack are no worse.

Every figure here comes from placement estimates (clock wires on M5). Slacks that reach an SRAM rest on its
typical-only view and are estimates.

The tree
--------

``flow/scripts/report_tree.tcl`` writes the report below for one corner. You run it on any database with a
built tree, like ``report_clocks.tcl``::

    CORNER=ss INPUT_ODB=build/flow/results/4_cts.odb REPORTS_DIR=build/flow/reports \
      openroad -no_init -no_splash -threads 4 -exit flow/scripts/report_tree.tcl

It writes ``tree_ss.txt`` (or ``tree_ff.txt``) with the levels of each tree, the latency and skew per sink
group, the SRAM clock pins, every clock gate, and the neighbour pairs of every scan chain. It stops with an
error if a scan chain cannot be traced from ``scan_out`` back to ``scan_in``. This was seen once, on a copy of
the tree database with one SI pin taken off its net.

The die is 165.0 um by 196.6 um. The ``clk`` port stands on the south edge at x = 94.0 um, and the tree climbs
from there to the top register rows at y = 191 um. The chan_mem SRAMs form a row at y = 110.4 um, and the
corr_mem and conf_mem SRAMs a column on the east side. Each SRAM clock pin is fed through its own BUFx12 at
level 10. The clk tree has 1,746 buffers and 706 dummy loads, and ``pclk`` has 13 buffers on three levels for 74
registers. A cell counts at the level of its clock input, and level 1 holds the loads of the port net.

.. list-table:: clk tree levels (tree-1 base, 4_cts_base.odb)
   :header-rows: 1

   * - Level
     - Buffers
     - Masters
     - Clock gates
     - Dummy loads
     - Registers
     - SRAMs
     - y span (um)
   * - 1
     - 2
     - BUFx12 2
     - 0
     - 0
     - 0
     - 0
     - 24.3 to 97.7
   * - 2
     - 3
     - BUFx12 3
     - 0
     - 0
     - 0
     - 0
     - 48.9 to 108.3
   * - 3
     - 4
     - BUFx12 4
     - 0
     - 0
     - 0
     - 0
     - 72.6 to 121.5
   * - 4
     - 6
     - BUFx12 6
     - 0
     - 0
     - 0
     - 0
     - 57.5 to 134.5
   * - 5
     - 13
     - BUFx12 8, BUFx8 5
     - 0
     - 1
     - 0
     - 0
     - 37.0 to 165.2
   * - 6
     - 20
     - BUFx12 15, BUFx8 5
     - 7
     - 0
     - 0
     - 0
     - 18.4 to 167.1
   * - 7
     - 46
     - BUFx12 19, BUFx8 27
     - 25
     - 1
     - 0
     - 0
     - 6.2 to 168.8
   * - 8
     - 126
     - BUFx12 91, BUFx8 35
     - 110
     - 2
     - 0
     - 0
     - 4.9 to 189.3
   * - 9
     - 427
     - BUFx12 427
     - 145
     - 22
     - 207
     - 0
     - 4.3 to 191.4
   * - 10
     - 809
     - BUFx12 389, BUFx8 420
     - 0
     - 223
     - 2,219
     - 7
     - 3.5 to 190.6
   * - 11
     - 290
     - BUFx12 290
     - 0
     - 373
     - 4,415
     - 0
     - 3.5 to 190.6
   * - 12
     - 0
     -
     - 0
     - 84
     - 1,807
     - 0
     -

All 287 clock gates are ``ICGx1_ASAP7_75t_L``. They stand at levels 6 to 9, and the tree builder gave each of
them a subtree of its own.

.. list-table:: Clock gates by family (tree-1 base)
   :header-rows: 1

   * - Family
     - Gates
     - Registers each
     - Level
     - Buffers behind each
     - Worst skew within one gate, SS / FF (ps)
   * - ``u_corr.g_lane[*].u_lane.u_clock_gate``
     - 8
     - 143
     - 6, 7
     - 17 to 25
     - 7.0 / 6.3
   * - ``u_corr.u_opreg.g_entry[*].u_clock_gate``
     - 15
     - 64
     - 6, 7
     - 9 to 13
     - 12.5 / 12.2
   * - ``u_group.g_mask[*].u_mask_gate``
     - 8
     - 64
     - 7
     - 9
     - 2.3 / 2.1
   * - ``u_corr.u_norm.g_store[*].u_clock_gate``
     - 64
     - 15
     - 7 to 9
     - 3
     - 1.7 / 1.4
   * - ``u_rank.g_entry[*].u_metric_gate``
     - 64
     - 16
     - 8, 9
     - 3
     - 2.3 / 2.2
   * - ``u_rank.g_entry[*].g_slot[*].u_user_gate``
     - 128
     - 6
     - 8, 9
     - 3
     - 0.7 / 0.4

The latency is taken at the rising clock pin, midway between the early and late arrival as the SDC's port
budgets count it, so the 5% derates cancel. Skew is the spread (max - min) within the group. Port registers are
those with a path from or to a stream or APB port, and they are also counted in their own gate group.

.. list-table:: Latency and skew per sink group in ps (tree-1 base)
   :header-rows: 1

   * - Group
     - Sinks
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - clk, every register
     - 8,648
     - 366.3 / 398.6 / 437.8
     - 71.4
     - 210.3 / 230.4 / 259.7
     - 49.4
   * - clk, ungated
     - 3,280
     - 369.9 / 408.6 / 437.8
     - 67.8
     - 211.2 / 235.6 / 259.7
     - 48.5
   * - lane gates
     - 1,144
     - 370.0 / 382.4 / 403.5
     - 33.4
     - 212.5 / 221.3 / 231.5
     - 19.0
   * - opreg entry gates
     - 960
     - 366.3 / 389.4 / 407.1
     - 40.8
     - 210.3 / 224.2 / 234.9
     - 24.6
   * - group mask gates
     - 512
     - 378.6 / 385.6 / 407.2
     - 28.6
     - 220.0 / 223.9 / 235.0
     - 14.9
   * - norm store gates
     - 960
     - 391.3 / 403.5 / 411.5
     - 20.2
     - 227.2 / 233.9 / 239.0
     - 11.8
   * - rank metric gates
     - 1,024
     - 377.6 / 398.0 / 411.7
     - 34.1
     - 219.2 / 231.2 / 238.2
     - 19.0
   * - rank user gates
     - 768
     - 383.0 / 394.4 / 409.8
     - 26.8
     - 220.4 / 228.0 / 236.0
     - 15.6
   * - SRAM clock pins
     - 7
     - 371.3 / 392.1 / 407.4
     - 36.1
     - 211.6 / 229.0 / 242.0
     - 30.4
   * - clk port registers
     - 165
     - 394.2 / 409.4 / 426.9
     - 32.8
     - 226.5 / 235.4 / 246.9
     - 20.4
   * - pclk, every register
     - 74
     - 94.8 / 97.5 / 102.3
     - 7.4
     - 56.2 / 58.5 / 62.8
     - 6.7
   * - pclk port registers
     - 63
     - 94.8 / 97.8 / 102.3
     - 7.4
     - 56.2 / 58.7 / 62.8
     - 6.7

Most of the 71.4 ps clk skew at SS lies among the ungated registers and between gate groups. Within one gate
the spread stays at 12.5 ps or less, and the gated registers are clocked 5 to 26 ps ahead of the ungated mean.
The gate groups and the ungated registers share no leaf, so a shift path from one to the other always crosses
that difference.

Scan chains ordered by clock leaf
---------------------------------

``scan_stitch.py`` stitches the chains at placement in vertical strips, up the west half of each strip and
down the east half. It cannot see the tree, so only 2,000 of the 8,701 neighbour pairs shared a leaf. In the repaired base
database every SI pin behind a hold buffer belongs to a pair across leaves::

    SI pins behind hold buffers: same leaf 0 (0 buffers), other leaf 2421 (2437 buffers)

``flow/scripts/scan_reorder.tcl`` orders every chain again on the legalised tree, before timing and repair.
It traces each chain back from ``scan_out``, groups its flops by the cell that drives their clock pins (a leaf
buffer or a clock gate), and tours the groups from the ``scan_in`` end to the ``scan_out`` end, nearest
neighbour first and then improved by 2-opt with both ends held. Each group is walked nearest flop first, the
last one back from ``scan_out``, so the first flop lies near the ``scan_in`` side and the last near the
``scan_out`` side. The scan inputs (SI, or A2 of the scan mux of a cleared flop) are then connected to the QN
of the flop before them.

A chain keeps its flops, ports, length and clock, so its inversion is the same as before: chains 0 and 1
(1,081 flops) invert, the others do not. No chain has a lockup latch. The buffers from ``scan_in`` to the first
flop and from the last flop to ``scan_out`` stay as they are, because one of the first trials connected the
new last flop of chain 0 straight to its port buffer and left a 322.3 ps slew on ``output7587/A`` (limit 320).
Buffers between flops that carried the chain alone are removed (two in this run). The script takes 3 s.

Each chain ends up with one pair across leaves fewer than it has leaves, which is as few as its flops allow.
The script stops with an error if a chain cannot be traced or the new order does not hold every flop of the
chain exactly once. It stopped as it must on the tree database with one SI pin taken off its net.

.. list-table:: Neighbour pairs per chain (tree-1 base and reorder, report_tree.tcl)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Leaves
     - Same leaf, base
     - Same leaf, reorder
   * - 0
     - clk
     - 1,081
     - 151
     - 245
     - 930
   * - 1
     - clk
     - 1,081
     - 185
     - 235
     - 896
   * - 2
     - clk
     - 1,080
     - 319
     - 158
     - 761
   * - 3
     - clk
     - 1,080
     - 213
     - 228
     - 867
   * - 4
     - clk
     - 1,080
     - 163
     - 297
     - 917
   * - 5
     - clk
     - 1,080
     - 171
     - 249
     - 909
   * - 6
     - clk
     - 1,080
     - 185
     - 286
     - 895
   * - 7
     - clk
     - 1,080
     - 167
     - 276
     - 913
   * - 8
     - pclk
     - 68
     - 8
     - 26
     - 60

The run
-------

The tree stage was split in a copy of the flow. The first part is ``cts.tcl`` up to and including
"moved ... tree buffers toward their sinks", which moved 12 buffers as in route-3, and it writes the legalised
tree database. The second part reads that database, optionally sources ``scan_reorder.tcl``, and runs the rest
of ``cts.tcl`` unchanged: the SDC with the built tree, setup repair at SS, and hold repair at SS and FF with the
10 ps margin. Both parts ran on 4 threads. The base is the second part without the reorder. It added 2,689
hold buffers, against 2,680 in route-3's own single session.

.. list-table:: Post-tree repair on the route-3 placement, in ps
   :header-rows: 1

   * - Figure
     - tree-1 base
     - tree-1 reorder
   * - Neighbour pairs on one leaf / across leaves
     - 2,000 / 6,701
     - 7,148 / 1,553
   * - Neighbour wire, sum over chains
     - 30,137 um
     - 24,624 um
   * - Hold endpoints failing before repair
     - 2,790
     - 913
   * - Hold WNS before repair, SS / FF
     - -44.5 / -33.7
     - -41.4 / -32.2
   * - Hold TNS before repair, SS / FF
     - -6,462.9 / -9,192.8
     - -1,836.9 / -2,743.5
   * - Hold buffers added
     - 2,689
     - 820
   * - of them on SI paths
     - 2,437
     - 533
   * - Area added by hold repair
     - +1.6%
     - +0.5%
   * - Setup WNS after repair, SS / FF
     - +44.3 / +344.2
     - +48.0 / +344.2
   * - Hold WNS after repair, SS / FF
     - +21.5 / +6.9
     - +21.5 / +8.0
   * - Setup and hold TNS after repair
     - 0
     - 0
   * - Slew, capacitance and fanout misses
     - 0
     - 0

The remaining 533 SI hold buffers sit on pairs across leaves, and none on a pair that shares a leaf. The other
252 (base) and 287 (reorder) hold buffers feed no SI pin. The reorder leaves the clock tree alone: every
whole-group and family line of the reorder report lies within 0.4 ps of the base, and single gates within
2.3 ps, because the hold buffers load the leaves differently.

The reordered database was written out as a netlist (taps left out) and ``scripts/scan_shift.py`` shifted a
pattern through it::

    PASS: 9 of 9 chains shift (103 s)

To use the reorder in the flow, source it in ``flow/scripts/cts.tcl`` right after the line
``progress "moved $moved tree buffers toward their sinks"`` and before ``# Constrain with the built tree``::

    # Order the scan chains by clock leaf
    # Done on the legalised tree before any timing, so that hold repair sees the new shift paths.
    source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
    progress "scan chains ordered"

``$(SCRIPTS)/scan_reorder.tcl`` must then join ``CTS_FILES`` in the Makefile, so that a change to it reruns the
tree stage.

Not checked
-----------

Global routing, detailed routing and sign-off were not run on the reordered chains. Shift-mode timing, which
the flow does not time and sign-off does (route-3 left a shift hold miss of -47.0 ps at SS from ``scan_in[0]``),
was not measured. The order was not tuned for the direction of skew: a pair across leaves whose capturing leaf is
clocked earlier than the launching one would need no buffer, and that is left for a later run.
