synth-repro: reproducible synthesis
===================================

Before this run, fresh builds of one commit gave different synthesized netlists. The cells and areas matched
but the net names did not, so global placement started from a different instance and net order and the
placed setup slack moved by about 20 ps (+73.7 ps in place-4b, +93.1 ps in place-4). The run synth-repro was
made on commit 8565aad with flow/synth/synth.tcl changed as described below. Every build used its own copy of
the repository with an empty build folder.

Cause
-----

Four builds of the unchanged script, two in different folders and one repeat in each folder, gave four
different ``1_synth.v`` files. Their logs and ``synth_stat.txt`` were the same apart from folder names. The
first difference between the first two builds is at line 93,589:

.. code-block:: text

   <     .Y(\u_corr.g_lane[1].u_lane._1844_ )
   >     .Y(\u_corr.g_lane[1].u_lane._1828_ )

To find the pass, you can write the design with ``tee -q write_rtlil`` after each step and compare two
builds. The checkpoints after ``read_slang`` and after ``synth -noabc`` were identical. The first one to
differ was written straight after the first ``splitnets``, and every later checkpoint differed too. In two
builds of the fixed script with the same checkpoints, each pair from ``splitnets`` up to the sort held the same
lines in a different order (the sorted files were identical), and every pair after the sort was identical.

``splitnets`` keeps the wires it splits in a map keyed by the wire's address, and adds the new single-bit wires
in that order. Heap addresses change from one run to the next, so the wire order does too. ABC works from the
cell order, which ``splitnets`` does not touch, so the mapped cells stayed the same. ``rename -enumerate``
then numbers the internal nets (``_1844_``) in wire order, and that numbering reaches the netlist.

Fix
---

The design is sorted by name (``sort``) just before ``rename -enumerate``, after all mapping is done, so the
numbering no longer depends on heap addresses and the cells are unchanged. ``read_slang`` now gets
``--threads $THREADS``, so the front end keeps to the build's thread count. Its output was already the same
in every build.

A first attempt placed ``sort`` straight after each ``splitnets``. It was reproducible, but it also changed the
cell order that ABC maps from, which gave 67,776 cells and 8,884.5 um2. It was not kept.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Build
     - Script
     - THREADS
     - sha256 of 1_synth.v
   * - copy a, first build
     - 8565aad
     - 4
     - ``b823e45d0c1283de75e424cda27bd6f1750dfc90a8a4da212103b644b29b3685``
   * - copy b, first build
     - 8565aad
     - 4
     - ``1d94eded74f67ed043d00647701fd2f7fb9e638c063763cdc82a5ba0fc38f3c8``
   * - copy a, repeat
     - 8565aad with checkpoints
     - 4
     - ``54fb9f84204cbd99800bcdd34ea8c071210083aac79a69845f3af7b9ead09339``
   * - copy b, repeat
     - 8565aad with checkpoints
     - 4
     - ``aaf74b137bb7c2166d81e090e21425d93697ef8d14ddcf4b7207bcafc57d5833``
   * - copy e, clean
     - fixed
     - 4
     - ``e6602e3f31f582af70705421912fc5519a6e55269499f7bc9210b5017c98e344``
   * - copy f, clean
     - fixed
     - 8
     - ``e6602e3f31f582af70705421912fc5519a6e55269499f7bc9210b5017c98e344``

The fixed script gave the same checksum in four more builds: copy e built again in the same folder, copies
a (4 threads) and b (8 threads), and two builds with checkpoints in other folders. The checkpoint writes do
not change the design.

Cell counts and areas are the same before and after the fix, in ``synth_stat.txt`` and in the netlist's count
of each cell type.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - register_file
     - 11,670
     - 1,749.7
   * - lanes
     - 23,144
     - 2,781.9
   * - normalizer
     - 10,446
     - 1,404.7
   * - ranking
     - 9,962
     - 1,315.7
   * - rest
     - 13,807
     - 1,729.5
   * - total
     - 69,029
     - 8,981.4

Placement
---------

``make place THREADS=4`` was run side by side in copies a and b, on the fixed netlist. The floorplan, power
grid, scan swap, global placement (``3_2_global.odb``) and final ``3_place.odb`` files were byte-identical
between the copies (``3_place.odb`` sha256 ``bf5a589f2110f685a88ca579609801fa1ac57332653671e9186c6025fac5785e``),
and so was every ``3_place_*.txt`` report. Global placement is therefore deterministic at a pinned thread count,
and global_place.tcl was left unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - copy a
     - copy b
   * - Setup WNS at SS (ps)
     - +85.65
     - +85.65
   * - Setup TNS (ps)
     - 0
     - 0
   * - Hold WNS at SS (ps)
     - +30.56
     - +30.56
   * - Standard cells (with taps)
     - 71,244
     - 71,244
   * - Cell area (um2)
     - 9,539.3
     - 9,539.3
   * - Utilization
     - 54.78%
     - 54.78%
   * - Register-file read port 0 slack (ps)
     - 309.0
     - 309.0

.. code-block:: text

   Startpoint: u_corr.g_lane[7].u_lane.in_partner[7]$_DFF_P_
   Endpoint: u_corr.g_lane[7].u_lane.term_re[14]$_DFF_P_
                                 85.7   slack (MET)

Clocks are ideal here. These figures come from the flow of 8565aad and cannot be compared with place-4, which
used the flow of c8c3e55.

Not checked
-----------

- Placement at a thread count other than 4. Global placement may give a different result at 8 threads.
- Logical equivalence between the netlists before and after the fix. Only the cell counts, areas and wire
  count were compared.
- A build with the Yosys merged-SCL cache in the temp directory empty or disabled. Every build after the
  first used the cached file.
- Another Yosys version, and the stages from the clock tree on.
