route-5: stray clock sinks, hold margin at global route, and release 1.0
========================================================================

route-5 is the release run. It was built on a new machine with an empty ``build/`` from commit 91a5c2c, on 8
threads. Synthesis and placement ran from e3f9e7b, whose inputs to those stages are the same as 91a5c2c's, and
the stages from the clock tree on ran again after the two changes below. The ECO, fill, GDS, views, the own
checks and the sign-off run then ran as ``make signoff SIGNOFF_FLAGS=--record``.

Stray registers on the clock tree
---------------------------------

route-4 ended with one clock pin over the sign-off slew limit (60 ps at TT)::

    fail slew/func/TT: 104.29 ps (at most 60), u_loader.beat_metric[1]$_DFFE_PP_/CLK; 1 of 8722 pins over

The same pin is already the outlier after the tree. A session with the TT views on the placed tree (placement
parasitics, clock wires on M5) read every register clock pin. All but one are under 50 ps, and that one is
134.7 ps. The tree builder had hung the register directly on a level-5 branch net, among the leaf buffers that
the branch drives, 89.7 um from the branch buffer::

    134.7 u_loader.beat_metric[1]$_DFFE_PP_/CLK at (4.6, 100.2) net clknet_5_16__leaf_clk_regs fanout 12
          driver clkbuf_5_16__f_clk_regs (BUFx12_ASAP7_75t_L) 89.7 um away

Its 15 neighbours in ``beat_metric``, placed within 17 um of it, hang on two leaves beside them. The long single wire was not a fault
of the detailed route or the ECO. It stayed under the flow's view because the flow sets no clock slew limit and
``repair_design`` leaves clock nets alone.

``flow/scripts/clock_strays.tcl`` now runs after the tree is legalised. It finds registers that hang on a branch
net, and registers more than 40 um from their buffer. Each moves to the nearest leaf of the same tree if that
leaf's buffer is within 40 um and at least 10 um nearer. A register with no such leaf gets a BUFx8 of its own
beside it. In this run it moved ``beat_metric[1]`` to a leaf 8.2 um away and buffered four lane result registers
62 to 75 um from their gated leaf. The tree and global route stages now write the 20 worst register clock slews
at SS with the distance to the driver (``4_cts_clock_slew.txt``, ``5_1_grt_clock_slew.txt``).

``scripts/clock_slew_corner.tcl`` read the clock pins of the tree database with the TT views, on placement
parasitics, before and after the change. You run it with the flow's settings in the environment, as
``CORNER=tt INPUT_ODB=build/flow/results/4_cts.odb openroad -exit scripts/clock_slew_corner.tcl``. The worst register clock slew at TT fell from 134.7 ps to 28.1 ps. The clock pins of the lane clock
gates, which sign-off does not count among the 8,722 register pins, reach 41.4 ps. Sign-off's worst register
clock slew at TT on the routed layout is 32.2 ps.

Hold margin at global route
---------------------------

In route-4 one func path lost 12 ps of hold at FF from global route (+10.1 ps) to the extracted layout
(-1.9 ps). Its repair was one buffer, but the ECO's incremental route cannot run (``signoff/pending``), so the
repair cost a full reroute of 90 minutes. Global route now repairs hold to 20 ps, against 10 ps at the tree.
That took 4,303 buffers (route-4: 70 at 10 ps), 2.5% more cell area, and 22 minutes, since the repair routes
each buffer's nets again. Of the 5,178 hold buffers in the design after it, 4,368 drive a scan input (SI) pin
directly, against 547 of 875 after the tree, so the margin went mostly into scan paths between neighbouring
flops. Setup at global route was the same as route-4's (+16.0 ps against +16.5), and overflow stayed at 0.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Func setup WNS, SS (ps)
     - Func hold WNS (ps)
     - Shift hold WNS (ps)
     - Hold buffers (func, shift)
   * - Synthesis
     - 2 min
     - not timed
     - not timed
     - not timed
     - none (69,029 cells, sha256 ``e6602e3f...c98e344``, as in synth-repro and route-4)
   * - Placement
     - 17 min
     - +85.65
     - +30.6 (SS)
     - not timed
     - none
   * - Tree
     - 4 min
     - +46.6
     - +9.1 (FF)
     - -1.0 (SS) before repair, +9.0 (FF) after
     - 825, 50
   * - Global route
     - 23 min
     - +16.0
     - +19.3 (FF)
     - +18.4 (FF), no repair needed
     - 4,303, 0
   * - Detailed route
     - 79 min, peak 27.1 GB
     - see the next row
     - see the next row
     - see the next row
     - none (no router marker)
   * - ECO, extracted
     - 4 min
     - +59.4
     - +10.9 (FF)
     - +33.0 (SS), +10.9 (FF)
     - none: nothing to repair, routed layout kept

The tree stage ran once before the stray-register change, on the same placement. It gave the figures of route-4
(setup +46.6 ps, 845 hold buffers), so synthesis, placement and the tree repeat from one clean build to the next,
on a different machine. With the change the tree stage added 825 hold buffers.

Detailed routing ended with no marker::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:35:22, elapsed time = 01:16:04, memory = 22882.29 (MB), peak = 27148.54 (MB)

On the extracted layout both modes were met at both corners, so the ECO changed nothing and kept the routed
database::

    eco: 0 nets touched, 0 wires taken off at 100 s
    eco route: no net to route, database written at 1 s

The router restarted on its own layout
--------------------------------------

The ECO's incremental route stays open (``signoff/pending``). To show the fault on the smallest case, the routed
database ``5_2_route.odb`` of this run was read into a new session with nothing changed, and ``detailed_route``
was run with the flow's settings on 6 threads. Ten minutes into its 0th iteration it stopped::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
    [ERROR DRT-1231] Pin u_corr.u_opreg.g_entry\[13\].word\[9\]$_DFF_P_/SE does not have access point

So the router cannot start again from a database that it routed itself, with no ECO at all. An ECO that changes
the layout therefore keeps the full reroute on the kept guides as its fallback. The experiment script was a
one-off and is not part of the flow.

Clock tree on the final layout
------------------------------

``make tree-report`` read the final database at SS and FF (``build/flow/checks/tree_ss.txt`` and
``tree_ff.txt``). Latency is midway between the early and late arrival.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Sinks
     - Mean latency SS (ps)
     - Skew SS (ps)
     - Mean latency FF (ps)
     - Skew FF (ps)
   * - All ``clk`` registers
     - 8,648
     - 391.3
     - 70.4
     - 229.6
     - 52.4
   * - Ungated ``clk`` registers
     - 3,280
     - 396.0
     - 44.9
     - 230.4
     - 32.2
   * - ``clk`` port registers
     - 165
     - 404.3
     - 35.2
     - 237.6
     - 26.4
   * - SRAM clock pins
     - 7
     - 365.4
     - 10.1
     - 212.5
     - 8.7
   * - ``pclk`` registers
     - 74
     - 93.8
     - 9.9
     - 56.5
     - 7.3

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` built the fill, GDS and views, passed ``make check-final``, ``make
check-final-selftest`` (each check failed on its bad input) and ``make tree-report``, and ended::

    PASS  slack        39 of 39 items passed, 428 s
    PASS  clocks       16 of 16 items passed, 751 s
    PASS  drc          3 of 3 items passed, 1006 s
    PASS  routing      5 of 5 items passed, 1026 s
    SIGNOFF PASS ugs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` held only the router's ``tool:`` row. A sign-off run started by hand on the same GDS, while
the views were being built, gave the same figures (setup, hold, power, cell area and wire length). It failed
only on the stale pending row of the clock slew, since removed, and on the record of route-4's cell area.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-4
     - route-5
   * - Setup WNS, SS
     - +40.9 ps
     - +39.4 ps
   * - Worst hold, every mode and corner
     - +1.5 ps
     - +10.9 ps (FF)
   * - Worst register clock slew, TT
     - 104.29 ps (limit 60)
     - 32.2 ps
   * - Port registers from the mean arrival (``make check-final``)
     - +37.1 ps SS, +32.9 ps FF
     - +29.9 ps SS, +20.7 ps FF
   * - Cell area
     - 9,987.7 um2
     - 10,418.4 um2
   * - Wire
     - 539,196 um
     - 541,705 um
   * - Power (estimate)
     - 53.8 mW
     - 53.9 mW
   * - IR drop, VDD and VSS (estimate)
     - not recorded
     - 0.70%, 0.67%
   * - Failed checks
     - slack (stale row), clocks (one pin)
     - none

The cell area grew by 430.7 um2 (4.3%). The hold repair at global route alone added 2.5% of cell area by its own
report, against 70 buffers in route-4. Setup slack at sign-off fell by 1.5 ps.

On the release commit 78182db, ``signoff run signoff/ugs.toml --release`` on the same layout ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ugs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A second clean clone (commit 4346fbf, its own empty ``build/``) ran ``make grt`` on 8 threads alongside. Its
synthesized netlist, ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` were byte-identical to route-5's, and so
were the slack, clock slew and congestion reports of the tree and global route.

Not done: detailed routing and sign-off ran once for this layout, so their repeat from one clean build to the
next is not shown. The smaller hold margin that would still clear the extracted layout was not
searched for.
