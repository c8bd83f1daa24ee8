shift-1: shift-mode hold timed and repaired in the flow
=======================================================

route-3 ended with one open timing miss, shift-mode hold of -47.0 ps at SS (-40.7 at TT, -35.7 at FF) on seven
paths from a ``scan_in`` port to the SI pin of its chain's first flop. The flow timed the func mode alone, where
``scan_in`` is a false path, so nothing reported or repaired it. shift-1 and shift-2 rebuild placement, the tree
and global route of route-3 with the shift mode timed at every stage after the tree.

Cause
-----

Sign-off's worst path on route-3, at SS::

     1.8976    0.0143    0.0220    0.3717 v input7578/Y (BUFx2_ASAP7_75t_L)
                         0.0004    0.3721 v u_rank.g_entry[30].metric[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     ...
     1.3256    0.0203    0.0236    0.3442 ^ u_rank.g_entry[30].u_metric_gate/GCLK (ICGx1_ASAP7_75t_L)
     8.5997    0.0185    0.0287    0.4008 ^ clkbuf_1_0__f_u_rank.g_entry[30].metric_clock/Y (BUFx12_ASAP7_75t_L)
                         0.0017    0.4026 ^ u_rank.g_entry[30].metric[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  -0.0470   slack (VIOLATED)

The port's data is launched at the early clock arrival of the reference register that the SDC picks nearest the
mean (``u_rank.g_entry[17].metric[6]``, 348.4 ps). The chain's first flop stands behind its entry's clock gate
and two more tree levels, and its late arrival is 402.6 ps. About 38 ps of that 54 ps gap is the 5% early and
late derate on a 400 ps insertion delay. The data path held only the port buffer (22.0 ps), against 8.5 ps of
hold time and 8 ps of uncertainty. Every chain starts on such a flop, so every ``scan_in`` had little margin.

Timing two modes in one session did not work with the installed OpenROAD. With two SDCs read by
``read_sdc -mode``, both modes reported the clocks of the last one read (a 1,111 ps and a 5,000 ps clock on one
port both read 5,000 ps), and the func scenes had no constrained path. Reading shift over func fails, because an
input delay with a reference pin cannot be replaced, which sign-off's ``sdc.tcl`` refuses since OpenSTA can crash
later. Each mode is therefore timed in a session of its own.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
   * - Three ``HB4`` delay cells between each ``scan_in`` port and its buffer (27 cells), about 165 ps at SS and
       90 ps at FF against a 4 ns shift budget
     - place.tcl
   * - A shift-mode session after the func repair (``shift_hold.tcl``): shift SDC at SS and FF, the stage's
       parasitics, report before and after, hold repair with a 10 ps margin as for func, legalised (and routed
       again at global route)
     - tree, global route
   * - A shift-mode report on the extracted routed layout ahead of the ECO
     - eco
   * - Each stage writes ``<stage>_shift_slack.txt`` next to its func report
     - tree, global route, eco

shift-1 is the committed flow of 8b4d684 without the scan chain order (tree-1), run on route-3's stitched
placement at 4 threads. shift-2 adds the chain order. Both use the synthesized netlist of route-3.

Results
-------

.. list-table:: Shift-mode hold, ps (placement estimates at the tree, global-route parasitics at global route)
   :header-rows: 1

   * - Stage
     - route-3 flow
     - shift-1, before shift repair
     - shift-1, after
     - shift-2, before
     - shift-2, after
   * - Tree, SS
     - -44.1
     - +15.7
     - +16.5
     - +15.7
     - +16.5
   * - Tree, FF
     - -31.9
     - +6.9
     - +9.6
     - +8.0
     - +9.6
   * - Global route, SS
     - not timed
     - +20.3
     - +20.3
     - +17.3
     - +17.3
   * - Global route, FF
     - not timed
     - +8.8
     - +10.0
     - +7.2
     - +10.0
   * - Shift hold buffers (tree, global route)
     - none
     - none
     - 120, 10
     - none
     - 36, 10

The route-3 figures at the tree are the shift SDC timed on route-3's own tree database in a separate session.
Func timing stays as it was: setup at global route +10.3 ps at SS in shift-1 and +16.1 in shift-2 (route-3:
+9.1), func hold +10.0 ps at FF in both, no overflow.

Not done here: shift-1 and shift-2 were not routed, so their shift hold has not been seen on extracted
parasitics. The ECO stage reports shift on the routed layout but repairs func alone. The final run's sign-off
judges both modes.
