Runs
====

Each run is named in the table with the commit of its RTL and flow. Slacks are at SS (0.63 V, 100 C) with 33 ps
of setup and 8 ps of hold uncertainty and 5% derates (10% on the typical-only SRAM views, so every slack that
reaches an SRAM is an estimate). Clocks are ideal until a clock tree is built.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Func hold WNS (ps)
     - Shift hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - place-1
     - RTL before b674359, flow c8c3e55
     - placement
     - -14.6
     - -15.6
     - +32.9
     - not timed
     - not routed
     - not run
     - 78,915
     - 10,463.6
   * - place-2
     - RTL before 65566dd, flow c8c3e55
     - placement
     - +64.3
     - 0
     - +32.7
     - not timed
     - not routed
     - not run
     - 70,600
     - 9,586.2
   * - place-3
     - 65566dd, flow c8c3e55
     - placement
     - +32.0
     - 0
     - +33.1
     - not timed
     - not routed
     - not run
     - about 70,000
     - not recorded
   * - place-4
     - d4b06bf, flow c8c3e55
     - placement
     - +93.1
     - 0
     - +30.9
     - not timed
     - not routed
     - not run
     - 70,564
     - 9,510.0

   * - place-4b
     - 36d5aa2 (same RTL and flow as place-4), fresh clone in another folder
     - placement
     - +73.7
     - 0
     - +29.7
     - not timed
     - not routed
     - not run
     - 70,581
     - 9,508.1

   * - cts-5
     - d4b06bf, cts.tcl as committed, on the place-4 placement
     - clock tree
     - +55.4
     - 0
     - +7.6 (FF)
     - not timed
     - not routed
     - not run
     - place-4 cells, plus the tree and 3,124 hold buffers
     - not recorded
   * - grt-4
     - as cts-5, global_route.tcl as committed
     - global route
     - +28.7
     - 0
     - -8.5 (FF)
     - not timed
     - 0
     - not run
     - as cts-5
     - not recorded

   * - cts-7
     - 2e70341, on a placement of c93016e (a tie cell for every tie load)
     - clock tree
     - +56.6
     - 0
     - +7.6 (FF)
     - not timed
     - not routed
     - not run
     - placement cells, plus the tree and 2,994 hold buffers
     - not recorded
   * - grt-8
     - as cts-7
     - global route, repaired
     - +28.1
     - 0
     - +10.0 (FF)
     - not timed
     - 0
     - not run
     - as cts-7, plus 91 hold buffers
     - not recorded
   * - route-2
     - as grt-8, 45fa638
     - detailed route, GDS, full sign-off
     - +57.0 (sign-off, func SS)
     - 0
     - +4.1 (sign-off, FF)
     - -273.4 (sign-off, SS)
     - 0
     - 2 router markers; KLayout deck clean
     - 72,320 (sign-off)
     - 10,180.5 (sign-off)
   * - eco-1
     - eco.tcl of 75727e2, on route-2
     - ECO detailed route, stopped with DRT-1231
     - not timed
     - not timed
     - not timed
     - not timed
     - 0
     - 1,476 after the third iteration
     - route-2 plus 16 cells
     - not recorded
   * - eco-2
     - eco-1 with the nets of the changed cells' row neighbours unwired too (not kept)
     - ECO detailed route, stopped with DRT-1231 on the same three pins
     - not timed
     - not timed
     - not timed
     - not timed
     - 0
     - 1,515 after the second iteration
     - as eco-1
     - not recorded
   * - route-3
     - 88abfce, ``make signoff`` in a fresh clone
     - detailed route, ECO (full reroute), GDS, full sign-off
     - +31.4 (sign-off, func SS)
     - 0
     - met at every corner (sign-off)
     - -47.0 (sign-off, SS)
     - 0
     - no router marker; KLayout deck clean
     - not recorded
     - 10,165.6 (sign-off)
   * - lanes-1
     - 20486eb, bench only
     - bench at LANES 6 and 7
     - not timed
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not applicable
     - not applicable
   * - synth-repro
     - 8565aad with synth.tcl sorted before renaming, two clean copies at 4 threads
     - placement
     - +85.7
     - 0
     - +30.6 (SS)
     - not timed
     - not routed
     - not run
     - 71,244
     - 9,539.3
   * - tree-1 base
     - route-3 placement, cts.tcl of 88abfce
     - clock tree
     - +44.3
     - 0
     - +6.9 (FF)
     - not timed
     - not routed
     - not run
     - 76,306 (2,689 hold buffers)
     - 10,266.0
   * - tree-1 reorder
     - as tree-1 base, chains ordered by clock leaf
     - clock tree
     - +48.0
     - 0
     - +8.0 (FF)
     - not timed
     - not routed
     - not run
     - 74,435 (820 hold buffers)
     - 10,075.0
   * - shift-1
     - route-3 stitched placement, 8b4d684 flow without the chain order
     - global route, both modes repaired
     - +10.3
     - 0
     - +10.0 (FF)
     - +10.0 (FF)
     - 0
     - not run
     - 76,593
     - 10,295.8
   * - shift-2
     - as shift-1 with the chain order (8b4d684)
     - global route, both modes repaired
     - +16.1
     - 0
     - +10.0 (FF)
     - +10.0 (FF)
     - 0
     - not run
     - 74,579
     - 10,090.2
   * - route-4
     - 8b4d684 to detailed route, b8f2b88 from the ECO on, fresh clone
     - ECO (full reroute), GDS, full sign-off
     - +40.9 (sign-off, func SS)
     - 0
     - +1.5 (sign-off, worst of both modes)
     - met (sign-off, every corner)
     - 0
     - no router marker; KLayout deck clean
     - 74,740 (74,739 at detailed route plus one ECO buffer)
     - 9,987.7 (sign-off)
   * - route-5
     - 91a5c2c, empty build on a new machine
     - GDS, views, full sign-off (release 1.0); no ECO needed
     - +39.4 (sign-off, func SS)
     - 0
     - +10.9 (sign-off, FF)
     - +10.9 (sign-off, FF)
     - 0
     - no router marker; KLayout deck clean
     - 74,990
     - 10,418.4 (sign-off)
   * - eco-1.1
     - RTL 4c457dc, ECO flow f511069 (scratch route, round 2's list, then the clean-up in place with pclk and
       clk unwired), on release 1.0's final layout (rebuilt from an empty build, DEF checksum equal)
     - routed, filled, streamed and signed off: SIGNOFF PASS with [frozen] (signoff run --record), and in
       signoff run --release on 18c4a0f (release 1.1)
     - +33.9 (sign-off)
     - 0
     - +9.9 (sign-off, FF)
     - +9.9 (sign-off, FF)
     - not reported by the scratch route or the clean-up
     - no router marker; sign-off routing 0 violations, 0 shorts, 0 opens; KLayout deck clean
     - 74,612 (1,176 removed, 798 added)
     - 10,398.1 (sign-off)
   * - route-6
     - 75d7e1f RTL, flow 21988ac, empty build
     - GDS, views, full sign-off (release 1.2); ECO for one slew violation, routed in place
     - +67.2 (sign-off, func SS)
     - 0
     - +0.2 (sign-off, FF)
     - +0.2 (sign-off, FF)
     - 0
     - no router marker; KLayout deck clean
     - 74,537 and 3,967 taps
     - 10,391.6 (sign-off)

Cells and cell area count placed standard cells with taps and end caps. place-1 and place-2 were made from
working trees that were not committed as such, so they cannot be rebuilt exactly.

Records
-------

- place-1.rst: first synthesis, cell count against the plan, and the first placement.
- place-3.rst: place-2 and place-3, and the lane operand select on the worst path.
- place-4.rst: the select moved, the register-file read ports, and the repeat in a clean clone (place-4b).
- cts-grt.rst: the clock tree and global route runs, cts-1 to cts-6 and grt-1 to grt-4.
- bench-1.rst: the bench, coverage and mutants, the faults the bench found and the surviving mutants.
- route.rst: repair at global route, the tree's long wires (cts-7), detailed routing (route-2), its sign-off run
  and the ECO on the routed layout (eco-1, eco-2).
- route-3.rst: the route-2 misses fixed ahead of routing, and make signoff from a clean checkout.
- lanes-1.rst: the bench at six and seven lanes.
- synth-repro.rst: the cause of the netlist changing between builds, its fix and the checksums of two builds.
- tree-1.rst: the clock tree read level by level, and the scan chains ordered by clock leaf.
- shift-1.rst: shift-mode hold timed and repaired in the flow (shift-1, shift-2).
- eco-4.rst: the ECO's incremental route and DRT-1231 on route-3's routed database.
- route-4.rst: the closure flow from a fresh clone.
- route-5.rst: stray registers on the clock tree, the hold margin at global route, and the release run.
- timing-route-3.rst: timing excerpt of route-3's views (generated by scripts/timing_excerpt.py).
- timing-route-5.rst: timing excerpt of route-5's views (generated by scripts/timing_excerpt.py).
- eco-1.1.rst: release 1.1, the GROUP_LIMIT change as a functional ECO on release 1.0's routed layout.
- crossing-1.rst: the reset copies, the register crossing and STATUS, repaired, with the tests that fail on release 1.1.
- budget-1.rst: the worst-case set interval at 6, 7 and 8 lanes.
- route-6.rst: release 1.2, a new layout of the repaired RTL, and its sign-off.
- timing-route-6.rst: timing excerpt of route-6's views (generated by scripts/timing_excerpt.py).

The pictures units.png and eco-1.1-cells.png are generated by ``make runs-unit-picture`` and ``make
runs-eco-picture`` from eco-1.1's patched database (``eco_1_patch.odb``), the second with the plan's new cells.
eco-1.1-routed.png is ``make runs-eco-picture ECO_DATABASE=build/eco/results/6_final.odb
ECO_CELLS=build/eco/results/eco_cells.txt ECO_PICTURE=runs/eco-1.1-routed.png`` on the release build's final database: the
798 new cells and their routed nets (``make build/eco/results/eco_cells.txt`` writes the plan's new cells).
The picture route.png is generated by ``make runs-routed-picture`` from the final database of route-5, and
signoff.csv by ``signoff run -j 8 --record signoff/ugs.toml`` on route-6's layout (release 1.1's is at commit 18c4a0f, release 1.0's at 78182db). route-6.png is ``make runs-routed-picture ROUTED_PICTURE=runs/route-6.png`` on route-6's final database. The picture place-4.png is generated by ``make runs-picture PICTURE=runs/place-4.png`` (flow/scripts/save_image.tcl)
from the placed database of place-4.

RTL freeze
----------

The RTL is frozen at commit d4b06bf, which every run from place-4 to route-2 was built from. Scan insertion, the
clock tree, routing and the sign-off run on route-2 called for no RTL change. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and a run record here.

Release 1.1 changes the RTL for a change request, a configurable group size (GROUP_LIMIT, commit 4c457dc). Its
review is in the design review table, and eco-1.1.rst records how the change reached the layout.
