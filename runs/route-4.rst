route-4: the closure flow from a fresh clone
============================================

route-4 builds the design from a fresh clone with every closure change of this round: synthesis sorted before
renaming (synth-repro), delay cells at the ``scan_in`` ports and shift-mode hold repair after the tree and at
global route (shift-1), scan chains ordered by clock leaf (tree-1), and the ECO that locks unchanged cells and
unwires the router's split wire ends (eco-4). It ran on 8 threads. Synthesis to detailed route ran as
``make grt`` and ``make route`` in a clone of 8b4d684. The clone was then updated to b8f2b88, whose changes
touch only the ECO, the views and the own checks, and ``make signoff SIGNOFF_FLAGS=--record`` went on from the
ECO. The stages up to detailed routing were not run again, because their inputs' content had not changed.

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
     - none (69,029 cells, sha256 ``e6602e3f...c98e344``, as in synth-repro)
   * - Placement
     - 21 min
     - +85.7
     - +30.6 (SS)
     - not timed
     - none
   * - Tree
     - 3 min
     - +46.6
     - +9.1 (FF)
     - -1.0 (SS) before repair, +9.1 (FF) after
     - 845, 40
   * - Global route
     - 5 min
     - +16.5
     - +10.1 (FF)
     - +4.6 (FF) before repair, +10.1 (FF) after
     - 70, 9
   * - Detailed route
     - 86 min, peak 27.2 GB
     - see the next row
     - see the next row
     - see the next row
     - none (no router marker)
   * - ECO, extracted, before repair
     - 2 min
     - +59.7
     - -1.9 (FF)
     - +9.0 (SS), -1.9 (FF)
     - 1 func hold buffer

Placement, with the 27 ``scan_in`` delay cells, gave the same setup slack as synth-repro's two placements
(+85.65 ps), whose flow had no delay cells. The chain order raised the neighbour pairs on one leaf from 1,939 to
7,102, and the tree's hold repair added 845 buffers (route-3: 2,680). The shift session after the tree found a
-1.0 ps hold miss at SS and repaired it with 40 buffers, and the one at global route repaired 4.6 ps at FF with 9.
Global route ended with no overflow (M2 84.6% and M3 78.6% of their derated capacity).

Detailed routing waited 48 minutes for memory, since another detailed route was running, and then took 86
minutes to no marker::

    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:43:25, elapsed time = 01:26:22, memory = 22763.95 (MB), peak = 27185.30 (MB)

On the extracted layout, func setup was +59.7 ps at SS and func hold -1.9 ps at FF on one path, which the shift
report ahead of the ECO also showed. The ECO inserted one hold buffer, locked the other 70,772 cells while
legalising, and touched two nets. Its route first took off the wires of four nets whose pieces end on a gcell
line over a pin::

    eco: 70772 cells locked during legalization at 102 s
    eco: 2 nets touched, 0 wires taken off at 105 s
    eco route: 4 nets end on a pin at a gcell line, 4 wires taken off at 13 s

The incremental route then read back the routed layout with about 1,500 markers, as in eco-4::

    [INFO DRT-0199]   Number of violations = 1503.
    [INFO DRT-0199]   Number of violations = 1491.
    [INFO DRT-0199]   Number of violations = 1491.

It passed the iterations where DRT-1231 used to stop it, cleared the markers in its fourth iteration and then
stopped in the connectivity check after 62 minutes, as in eco-4, without naming a net::

        Completing 100% with 4 violations.
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

So DRT-0206 repeats on a second routed database. The Makefile then took off all 70,843 signal wires and routed
again on the kept guides, in 90 minutes to no marker (peak 28.6 GB). Fill and GDS followed.

Sign-off
--------

To finish within the session, ``signoff run -j 7 --record --out build/signoff-par signoff/ugs.toml`` was started
by hand as soon as the GDS was written, alongside the views of ``make signoff``. It ended::

    FAIL  slack        39 of 40 items passed
            fail pending/hold/shift/*: nothing fails under the pending row ugs:slack:hold/shift/*: remove the row
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 104.29 ps (at most 60), u_loader.beat_metric[1]$_DFFE_PP_/CLK; 1 of 8722 pins over
            fail slew/shift/TT: 104.29 ps (at most 60), u_loader.beat_metric[1]$_DFFE_PP_/CLK; 1 of 8722 pins over
    SIGNOFF FAIL ugs (not signed off): 25 passed; failed: slack, clocks

Every timing check passed in both modes at every corner: setup +40.9 ps at SS, worst hold +1.5 ps. The shift
hold of route-3 is closed, so its pending row is removed. DRC, LVS, routing, grid, IR, power, electrical and the
gate-level simulation passed. One clock pin misses the clock slew limit at TT after the full reroute. It is not
diagnosed yet and stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-3
     - route-4
   * - Setup WNS, SS
     - +31.4 ps
     - +40.9 ps
   * - Worst hold, every mode and corner
     - -47.0 ps (shift, SS)
     - +1.5 ps
   * - Hold buffers at the tree
     - 2,680
     - 845
   * - Cell area
     - 10,165.6 um2
     - 9,987.7 um2
   * - Wire
     - 545,754 um
     - 539,200 um
   * - Power (estimate)
     - 53.8 mW
     - 53.8 mW
   * - Failed checks
     - routing, electrical (stale rows), slack (shift hold)
     - slack (stale row), clocks (one clock pin slew at TT)

``make check-final`` passed on route-4: Vt mix SLVT 0.25%, clk spread 71.3 ps at SS and 56.3 at FF, port
registers within +37.1 ps (SS) and +32.9 ps (FF) of the mean arrival (window 55.6), register file 1,578.0 um2
with its worst read port at +223.6 ps at SS and +630.8 ps at FF, scan shift, the four-state check and the view
read-back, the hand-off SDCs of both modes included. Not done: the self-test, the tree report and ``make
signoff``'s own sign-off run were still running when this was recorded. ``signoff run --release``
was not run, and release 1.0 is not cut. ``make signoff`` was not run twice.
