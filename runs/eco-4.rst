eco-4: the ECO's incremental route past DRT-1231
================================================

eco-4 ran the ``eco`` stage's scripts again on route-3's routed database (``5_2_route.odb`` and its extracted
``ugs.spef`` from the route-3 run of 88abfce), with the flow scripts changed as described below, on 8 threads.
In eco-1, eco-2 and route-3 the incremental detailed route had stopped with DRT-1231 on an SI or SE pin of an
``SDFHx1`` that the ECO had not touched, so the Makefile routed every net again.

Cause
-----

The ECO is not the cause. In route-3 it inserted three buffers and moved two cells, all between x = 75 and 87 um
and y = 48 and 69 um. The failing flop, ``u_rank.g_entry[45].g_slot[1].user[2]$_DFF_P_`` at (72.738, 15.120) um,
R0, and its neighbours have the same place and orientation in ``5_2_route.odb`` and ``5_3_eco_repaired.odb``, and
the wiring of its SE net (``scan_en_tree_0_1507812``) is the same in both.

The fault is in the router. The SE pin of ``SDFHx1`` has an M2 shape 1.018 um long (x 72.949 to 73.967 um here).
Its preferred access point, read from the database, is at x = 73.953 um, and the via site of its left-hand M1
shape is at x = 72.963 um. The full list of its access points was not read. The first route split the SE net's M2 wire where it crossed
a worker's edge, the gcell line x = 72.960 um (128 x 0.570), and wrote both pieces with no extension::

    NEW M2 ( 72117 15165 0 ) ( 72960 * )
    NEW M2 ( 72960 15165 0 ) ( 72981 * 0 )

When ``detailed_route`` starts from these wires, the piece ending at x = 72.960 um lies on the pin shape. In the
third iteration a worker's right edge falls on that gcell line, so the worker takes in the pin but, by the figures above, none of
its access points, and the router stops with ``[ERROR DRT-1231]``. The router's own source (``initNet_term_helper``)
raises DRT-1231 in exactly that case. ``SDFHx1`` is the only common cell with long M2 pin shapes (SE, SI and D, on
8,707 flops), which is why every stop so far was on one of its scan pins.

A scan of route-3's routed database found six wire ends of this kind, on six nets, one of them the pin that
stopped route-3 (SE pins of three ``scan_en`` tree nets and SI pins of three scan paths). This is listed as
``tool: detailed_route stops with DRT-1231 on its own split wire ends``. It was not reproduced on a database
smaller than the block.

Fix
---

- ``eco_route.tcl`` first finds every wire end that has no extension, lies on a gcell line in the direction of its
  wire, and lies on a pin of its own net. It then takes those nets' wires off before the incremental route.
- If DRT-1231 still stops the route, the script reads the pin names from the router's messages. It notes the
  pin's net (or, when the same pin stops the route again, the cell's other signal nets) in
  ``5_3_eco_unwire.txt`` and exits with code 3, so that the next attempt takes those wires off too. A message
  that names no pin, a pin that cannot be found and a repeat on nets already noted all fail, and so does any
  other router error. The full route on the kept guides stays as the last fallback.
- After routing, any marker in ``5_3_eco_drc.rpt`` fails the stage.
- ``eco.tcl`` locks every unchanged cell during ``detailed_placement`` and sets it back to PLACED afterwards. It
  also compares each cell's orientation when it picks out the moved cells.

These checks were run against bad inputs in a copy of the script. A DRT-1231 message naming a flop pin gave
exit 3 and its SE net, the same pin again gave its three other signal nets (the clock net is left alone), and a
third time failed. A DRT-1231 message without a pin, another DRT error and a report with one marker each failed.

Results
-------

With the lock, legalization moved only the three new buffers (0.8 um in total), and five nets were touched,
two of them with wires, against 15 and 12 in route-3. The scan then took six more nets' wires off::

    eco: 72478 cells locked during legalization at 121 s
    eco: 5 nets touched, 2 wires taken off at 125 s
    eco route: scan_en_tree_0_1507812 ends at (72960, 15165) on a gcell line over a pin
    eco route: 6 nets end on a pin at a gcell line, 6 wires taken off at 17 s

The incremental route ran past the third iteration, where route-3 had stopped, with no DRT-1231. The fourth
iteration cleared the markers read back from the kept wiring almost entirely, and the router then stopped in its
connectivity check, 55 minutes in, without naming a net::

    [INFO DRT-0199]   Number of violations = 1636.
    [INFO DRT-0199]   Number of violations = 1530.
    [INFO DRT-0199]   Number of violations = 1539.
        Completing 100% with 4 violations.
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

``eco_route.tcl`` failed on that error, as it must, and the Makefile would then route every net again. That
full reroute was not run on eco-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - eco-4
   * - Cells moved by legalization
     - 2 (plus 3 new)
     - 0 (plus 3 new)
   * - Nets unwired before the route
     - 12
     - 8 (2 by the ECO, 6 by the scan)
   * - Incremental route
     - stopped with DRT-1231 in the 3rd iteration, about 38 minutes
     - no DRT-1231; stopped with DRT-0206 after the 4th iteration, 55 minutes
   * - Markers after iterations 0 to 3
     - 1,603, 1,532, then stopped
     - 1,636, 1,530, 1,539, 4
   * - Full reroute
     - 73 minutes, no marker
     - not run

What is open
------------

The ECO still does not route incrementally. DRT-1231 is gone, but the route now stops with DRT-0206, and the
net that fails the connectivity check is not known. A route with a higher ``-verbose`` may name it. About
1,530 markers (600 M1 and 926 M2 spacing) appear in the first iterations of every incremental route, route-3's
too, although the first route had ended with none. The fourth iteration cleared them, so they come from reading
back a routed layout rather than from the ECO's nets, but their cause is not found, and because of them the
incremental route is no quicker than the full reroute. Timing after the route, fill, GDS and sign-off were not
run on eco-4. The Makefile's eco recipe runs the route up to three times while it exits with code 3, and then routes every
net again if it still fails. That loop was added after eco-4 and has not been exercised on it.
