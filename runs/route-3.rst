route-3: the route-2 misses fixed ahead of routing, and make signoff from a clean checkout
==========================================================================================

route-2 left three open items in its sign-off run: two M4 spacing markers at the east SRAM column, shift-mode
hold on ``scan_en`` and SE slews on the ``scan_en`` tree. The ECO written for them never routed (eco-1, eco-2 in
route.rst). Each fix has now moved to the stage that causes the miss, and route-3 is the first run of
``make signoff`` in one piece from a fresh clone.

Causes
------

The SE slews were read on route-2 with its extracted parasitics and then with placement estimates, at FF, on the
worst pin. The last stage of the ``scan_en`` tree, a ``BUFx24`` driving 94 SE pins, showed::

    Fanout    Cap   Slew  Delay   Time   Description
        94  128.8   28.9   58.1  879.9 v wire7610/Y (BUFx24_ASAP7_75t_L)
                   346.5  115.0  994.9 v u_corr.u_opreg.g_entry[14].word[32]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

with routed parasitics, and with estimates from placement::

        94  129.5   58.2   99.4  593.6 v wire7610/Y (BUFx24_ASAP7_75t_L)
                    97.4   27.2  620.8 v u_corr.u_opreg.g_entry[14].word[32]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The driver's own slew is small. The slew at the pins comes from the routed wire of a 94-pin net, which the
estimate puts at a quarter of its delay, so no slew margin at global route can see it. The resizer had built the
tree as a chain of nine ``BUFx24`` cells with 60 to 106 loads each (116 nets). On the extracted layout,
``repair_design`` found the two worst nets and inserted nothing, because its own estimate showed no miss::

    [INFO RSZ-0034] Found 2 slew violations.
        final |     +0.0% |       0 |       0 |             2 |         0

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss on route-2
     - Fix
     - Stage
   * - 2 M4 spacing markers where the east SRAMs abut
     - The column SRAMs stand 0.768 um apart (``MACRO_COLUMN_GAP``, one supply pitch)
     - floorplan.py
   * - Shift hold -273.4 ps at SS, -158.7 at FF, ``scan_en`` to SE
     - Eight ``HB4`` delay cells between the port and its buffer
     - place.tcl
   * - 19 to 51 SE pins at up to 346.5 ps (limit 320)
     - The ``scan_en`` tree is built by location before repair: loads are split by halves along the longer side into
       groups of at most 16, each driven by a ``BUFx4f`` at its centre, level by level (602 buffers on three levels)
     - place.tcl

The ``eco`` stage now repairs with no margins, so that only real misses change the routed layout, and its
detailed route runs in a session of its own (``eco_route.tcl``). When the repair changes nothing, the routed
layout is kept. When the incremental route fails, as it did twice with DRT-1231, the Makefile runs it again with
every signal wire taken off and the global route's guides kept.

The run
-------

route-3 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 88abfce, on 8 threads. Synthesis, placement,
the tree and global route ran as before. Placement built the ``scan_en`` tree with 602 buffers on three levels,
setup at placement was +89.1 ps, and global route ended with setup +9.1 ps at SS, hold +10.0 ps at FF, 129 hold
buffers, no slew, capacitance or fanout miss and no overflow. Detailed routing took 78 minutes and ended with
no marker.

On the extracted layout the ECO found setup +45.3 ps at SS and hold +3.3 ps at FF, and ten slew misses of up to
323.95 ps on two nets of the register file's read selects, none on the ``scan_en`` tree. ``repair_design`` put
three buffers on those two nets, and 12 nets were unwired. The incremental detailed route then stopped in its
third iteration, as in eco-1 and eco-2, on a scan pin that the ECO had not touched::

    [INFO DRT-0199]   Number of violations = 1603.
    [INFO DRT-0199]   Number of violations = 1532.
    [ERROR DRT-1231] Pin u_rank.g_entry\[45\].g_slot\[1\].user\[2\]$_DFF_P_/SE does not have access point

Every such stop so far has been on the SI or SE pin of an ``SDFHx1``. The Makefile then routed every net again
on the kept guides.

The full route took 73 minutes and ended with no marker. Fill, GDS, the views, ``make check-final`` and its
self-test then passed (scan shift through all nine chains, Vt mix SLVT 0.23%, register file worst read port
+219.5 ps at SS, port registers within +21.2 ps of the mean clk arrival at SS and +12.4 ps at FF, the four-state
check and the view read-back).

Sign-off on route-3
-------------------

``signoff run -j 8 --record signoff/ugs.toml`` ended::

    SIGNOFF FAIL ugs (not signed off): 24 passed; failed: routing, electrical; open: slack
    fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ugs:routing:rules/Metal_Spacing/M4: remove the row
    fail pending/slew/*: nothing fails under the pending row ugs:electrical:slew/*: remove the row
    fail hold/shift/SS: -0.04696 ns (at least 0), scan_in[0] to u_rank.g_entry[30].metric[8]$_DFF_P_/SI; 7 of 27093 endpoints miss

Routing and electrical failed only because their pending rows no longer covered a miss, so both rows are removed.
The column gap cleared the M4 markers and the ``scan_en`` tree cleared the SE slews. The delay cells cleared the
``scan_en`` hold miss, and shift hold now misses by 47.0 ps at SS on a few ``scan_in`` to SI paths, which the
flow does not time. That row stays in ``signoff/pending`` with its new figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Setup WNS, func SS
     - +57.0 ps
     - +31.4 ps
   * - Shift hold, SS
     - -273.4 ps (``scan_en`` to SE)
     - -47.0 ps (``scan_in[0]`` to SI)
   * - Router markers
     - 2
     - 0
   * - SE slew misses
     - 19 to 51
     - 0
   * - Cell area
     - 10,180.5 um2
     - 10,165.6 um2
   * - Wire
     - 535,310 um
     - 545,754 um
   * - Power (estimate)
     - 53.6 mW
     - 53.8 mW

Not done: the ``routing`` and ``electrical`` checks have not been run again with their rows removed, and the
shift-mode hold on ``scan_in`` is not repaired. The incremental ECO route has failed on every run so far.
