=====================
UGS integration guide
=====================

The UGS block is delivered as one flat hard macro, ``ugs``, for the single instance on the SoC.
It sits between the channel estimator, which drives its channel stream, and the precoder, which takes its group stream, and it is configured and read over APB.
The ports and their behaviour are specified in *UGS interface*.
This guide describes release 1.2 of ``ugs`` and gives you what you need to place, clock, constrain, test and power the block in your top level.
Release 1.1 added the ``GROUP_LIMIT`` register, which your driver must handle (see Group size), and release 1.2 changes what an APB access does around a reset (see Resets).

The physical figures in this guide (outline, pins, timing, clocks, scan, IR drop and power) are those of release 1.0, from run route-5 (commit 91a5c2c, ``runs/route-5.rst``, ``runs/signoff.csv``), and each table names the report it is taken from.
Release 1.2 is a new layout (run route-6), whose sign-off figures are in the README and ``runs/signoff.csv``. The tables of this guide have not yet been taken again from its reports.
When a later run replaces route-5, rebuild the views and copy the new figures from the same reports.
The timing of route-5 is summarized in ``runs/timing-route-5.rst``, which ``make runs-timing`` writes for each run.
Every path that passes through an SRAM, and the power and IR drop, rest on the SRAMs' typical-only Liberty views and are estimates (see SRAM views).

Hand-off views
==============

``make views`` writes every view into ``build/flow/views`` from the final database ``build/flow/results/6_final.odb``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``ugs.gds``
     - the layout with fill, a copy of ``results/6_final.gds``. The SRAMs are empty cells, since the kit has no layout for them.
   * - ``ugs.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` on their M7 straps, obstructions on M1 to M7 over the whole outline except the keep-out on M1 to M4
   * - ``ugs.v``
     - final netlist with scan, without taps and fill
   * - ``ugs_supplies.v``
     - final netlist with every cell and the supply connections, for LVS at the top
   * - ``ugs_ss.lib``, ``ugs_ff.lib``
     - timing models in the ``func`` mode, each written in a session with that corner's Liberty alone and no driving cells on the ports, with the outline's area and ``VDD`` and ``VSS`` as pg_pins
   * - ``ugs.spef``
     - extracted parasitics, from the kit's single set of extraction rules, which serves both corners
   * - ``ugs_MODE_CORNER.sdc``
     - the block's constraints for ``func`` and ``shift`` at SS and FF, with every number resolved (see Constraints)
   * - ``timing_MODE_CORNER.rpt``
     - setup and hold of the final layout for each mode and corner: summary by path group and by clock pair, the slack of every port against its budget, the ten worst paths of each group with their full clock paths, and, in ``func``, the register file's read ports

``make check-final`` reads the views back as a top would and fails on any mismatch (see Rebuilding the views).
No chip top level has read them yet.

Floorplan and pins
==================

The die is 165.024 um wide and 196.560 um tall (32,437 um²), with its origin at the southwest corner.
The core is inset by 2.16 um on every side.
The outline is fixed (``die_area_um2`` at most 32,500 in ``signoff/ugs.limits.toml``).

Pins are 0.024 um wide and 0.5 um deep, on M5 along the south edge and on M4 along the west and east edges.
The north edge has no pins.
The table lists the pins of each edge in order, from west to east on the south edge and from south to north on the west and east edges, with the centre of the first and last pin of each group (run route-5, ``tests/views/layout.tcl`` on the final database).

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 22 16

   * - Edge
     - Layer
     - Pins in order
     - From, to (um)
     - Pitch (um)
   * - South
     - M5
     - ``scan_en``, ``scan_in[0:8]``
     - x 3.691, 17.465
     - 1.53
   * -
     -
     - ``apb_paddr[0:11]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[0:31]``
     - x 18.996, 89.399
     - 1.53
   * -
     -
     - ``pclk``, ``presetn``, ``clk``, ``rst_n``
     - x 90.930, 95.521
     - 1.53
   * -
     -
     - ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``, ``scan_out[0:8]``
     - x 97.052, 161.333
     - 1.53
   * - West
     - M4
     - ``s_axis_ch_tdata[63:0]``, ``s_axis_ch_tuser[15:0]``, ``s_axis_ch_tlast``, ``s_axis_ch_tvalid``, ``s_axis_ch_tready``
     - y 3.425, 107.135
     - 1.265
   * - East
     - M4
     - ``m_axis_grp_tdata[31:0]``, ``m_axis_grp_tlast``, ``m_axis_grp_tvalid``, ``m_axis_grp_tready``
     - y 3.912, 63.496
     - 1.752

Place the channel estimator's stream end to the west of the block and the precoder's to the east, to keep the top-level wires within the stream budgets.
The APB master and the test controller connect on the south edge.

Keep-out and blocked layers
---------------------------

The block routes its signals on M2 to M7 and has its grid on M1, M2 and M5 to M7.
Route over the block on M8 and M9 only.
The LEF obstructs M1 to M7 over the whole outline, except for the keep-out on M1 to M4.

The 20 x 20 um area at the northeast corner of the core (x 142.864 to 162.864 um, y 174.400 to 194.400 um) is reserved for the SoC's thermal monitor.
The block has no cells there and no routing or grid on M1 to M4.
On those layers the LEF leaves open the rectangle from (142.864, 174.400) to the die's northeast corner (165.024, 196.560), so you can place the monitor there and reach it on M1 to M4 from the north or east.
The block's own routing and straps cross the keep-out on M5 to M7.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 900 MHz (1,111 ps), core and both streams
     - 100 MHz
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, APB
     - 100 MHz

Both clock pins are on the south edge, ``pclk`` at x 90.930 um and ``clk`` at x 93.991 um.
The stream partners must be clocked by ``clk`` and the APB master by ``pclk``.
The two clocks need no phase relation, because every crossing between them inside the block is synchronized.

Insertion delay
---------------

The block's registers see ``clk`` about 390 ps after its pin at SS and about 230 ps at FF.
The table gives the clock arrival at the registers on port paths (the port registers) and at all registers, midway between the early and late arrival under the 5% OCV derates, with the SDC's ``BUFx2`` driving the clock pin (run route-5, ``build/flow/checks/clocks_ss.txt`` and ``clocks_ff.txt`` from ``flow/scripts/report_clocks.tcl``).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Port registers (ps)
     - Their spread (ps)
     - All registers, mean (ps)
     - All registers, spread (ps)
   * - ``clk``, SS
     - 386.0 to 421.2 (165 registers)
     - 35.2
     - 391.3
     - 70.4
   * - ``clk``, FF
     - 223.8 to 250.3
     - 26.4
     - 229.6
     - 52.4
   * - ``pclk``, SS
     - 90.5 to 100.5 (63 registers)
     - 9.9
     - 93.8
     - 9.9
   * - ``pclk``, FF
     - 53.7 to 61.0
     - 7.3
     - 56.5
     - 7.3

The Liberty models carry the insertion from the pin itself, without the driving cell, as their clock-tree arcs.
For a rising ``clk`` these are 298.8 ps (min) to 382.4 ps (max) in ``ugs_ss.lib`` and 184.4 to 243.6 ps in ``ugs_ff.lib``, and for ``pclk`` 79.7 to 92.5 ps and 48.4 to 57.2 ps.

Your clock tree must balance the stream partners' registers against the block's port registers, not against the ``clk`` pin.
The block's clock pin must therefore be reached about one insertion delay earlier than the partners' registers, at each corner.
The insertion changes by about 160 ps between SS and FF, so a partner whose own tree has a different depth sees that difference as skew.
The same applies to the APB master on ``pclk``, where the insertion is small against the 4 ns budgets.

Port budgets
============

Each port has an external delay budget against its clock, in ``signoff/ugs.limits.toml`` and the source SDCs ``flow/constraints/func.sdc`` and ``shift.sdc``.
A budget is counted from the mean clock arrival at the block's registers, not from the clock pin.
The minimum external delay is 0 for every port, so hold is met inside the block even when your path adds no delay after that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget, input and output
   * - ``s_axis_ch_*``
     - ``func``
     - ``clk``
     - 500 ps
   * - ``m_axis_grp_*``
     - ``func``
     - ``clk``
     - 445 ps
   * - ``apb_*``
     - ``func``
     - ``pclk``
     - 4 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - ``shift``
     - ``clk`` (``scan_en`` also ``pclk``)
     - 4 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``shift``
     - ``pclk``
     - 4 ns

The stream budgets also apply in ``shift``, and the APB budgets in both modes.
The slacks left inside the block against these budgets are below (run route-5, the interfaces section of ``build/flow/views/timing_MODE_CORNER.rpt``).
The tightest is ``m_axis_grp_tready``, which keeps 39.4 ps of setup slack at SS against its 445 ps budget.

.. list-table::
   :header-rows: 1

   * - Ports, mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``s_axis_ch_*`` inputs, ``func``
     - +220.5
     - +56.8
     - +385.7
     - +27.9
   * - ``s_axis_ch_tready``, ``func``
     - +295.9
     - +239.9
     - +431.5
     - +118.9
   * - ``m_axis_grp_tready``, ``func``
     - +39.4
     - +97.5
     - +314.9
     - +49.1
   * - ``m_axis_grp_*`` outputs, ``func``
     - +403.9
     - +109.8
     - +517.7
     - +54.5
   * - ``apb_*`` inputs, ``func``
     - +5,766.9
     - +46.9
     - +5,861.4
     - +18.1
   * - ``apb_*`` outputs, ``func``
     - +5,783.9
     - +90.3
     - +5,873.4
     - +42.2
   * - ``scan_*`` inputs, ``shift``
     - +4,586.4
     - +130.2
     - +5,216.1
     - +66.2
   * - ``scan_out``, ``shift``
     - +5,753.5
     - +100.4
     - +5,845.3
     - +47.5

Constraints
-----------

The source SDCs count each budget from the mean register arrival through a procedure of the sign-off tool, which a top does not have.
The hand-off SDCs ``ugs_func_ss.sdc``, ``ugs_func_ff.sdc``, ``ugs_shift_ss.sdc`` and ``ugs_shift_ff.sdc`` are generated from them by ``flow/scripts/views_sdc.tcl``, so that you can read them with nothing but the kit.
Each port delay is moved to the clock edge by the arrival at the register nearest the mean: the late arrival is added to an input's ``-max`` and taken from an output's ``-max``, and the early arrival likewise for ``-min``.
Because that arrival differs between the corners, there is one file for each corner.
The header of each file lists its reference registers and arrivals, which are these in route-5:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS early, late (ps)
     - FF early, late (ps)
   * - ``clk``
     - 365.45, 417.22
     - 214.86, 244.26
   * - ``pclk``
     - 86.86, 100.92
     - 52.55, 60.44

For example, the channel inputs' 500 ps budget becomes ``set_input_delay -clock clk -max 917.22`` at SS.
The clocks are propagated, and each timing exception keeps the comment that gives its reason.
``make check-final`` reads each file in a session without the sign-off tool and checks that every port and path group has the slack of the timing report within 0.05 ps.

Resets
======

Provide ``rst_n`` for the core domain and ``presetn`` for the APB domain, both asynchronous and active low.
Each can be asserted alone, at any time, with its clock running or stopped.
Hold ``rst_n`` low for at least 4 ``clk`` periods and ``presetn`` for at least 4 ``pclk`` periods (*UGS interface*, section Resets).
The block synchronizes each reset internally, so the chip needs no reset synchronizer of its own in front of it.

Inside the block each reset pin reaches only asynchronous clears: the reset synchronizers and the port handshake flops.
The SDC bounds that wire to 1,111 ps (``set_max_delay -ignore_clock_latency``) with no hold check.
Your assertion path therefore needs no timing relation to either clock.

Each pin clears two reset synchronizers, one on each clock.
The one on the pin's own clock resets that domain.
The one on the other clock is the other domain's copy of the reset, and a two-flop synchronizer passes it to that domain's logic, which sees it change only at an edge of its own clock.
The first stage of that synchronizer takes the cleared copy at any time against its clock, and STA does not time through the clear, so this path has no constraint of its own.
The APB side uses its copy of ``rst_n`` to end transfers with ``apb_pslverr`` during a core reset and until the copy rises, at the fourth or fifth ``pclk`` edge after ``rst_n`` rises.
The core uses its copy of ``presetn`` to take no request during an APB reset and to drop the response of an access that the reset cut short.
Your driver should therefore start its first access at least five ``pclk`` periods after ``rst_n`` rises, or retry an access that ends with ``apb_pslverr`` (*UGS interface*, section Resets).

The same ``rst_n`` must also reset the channel estimator's end of the channel stream and the precoder's end of the group stream.
Both partners must restart at a set boundary after the reset.
The channel stream has no start-of-set mark, so an estimator that kept sending after a core reset would have the rest of its set taken as a new set.
A set cut off by the reset ends without ``tlast`` on the group stream and is not resumed, and the precoder must discard it.

A core reset also returns ``GROUP_LIMIT`` to its reset value (see Group size).

``presetn`` can follow the reset of the APB interconnect.
A reset of the APB domain alone leaves the configuration, ``GROUP_LIMIT`` included, and the stream traffic undisturbed.

Test
====

Tie ``scan_en`` to 0 in functional operation.
The flops are muxed-D scan flops on nine chains, inserted in the delivered netlist (run route-5, ``build/flow/checks/scan_shift/scan_shift.rpt`` from ``scripts/scan_shift.py``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Inverting
   * - 0, 1
     - ``scan_in[0:1]`` to ``scan_out[0:1]``
     - ``clk``
     - 1,081 each
     - yes
   * - 2 to 7
     - ``scan_in[2:7]`` to ``scan_out[2:7]``
     - ``clk``
     - 1,080 each
     - no
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - 68
     - no

The ``clk`` chains and the ``pclk`` chain are separate, and no chain crosses clocks.
``scan_en`` is the common shift enable of both clock domains, and it also enables the clock gates.
The reset synchronizers are not scanned.

For a shift, hold ``rst_n`` and ``presetn`` high, set ``scan_en`` to 1 and run both clocks at 100 MHz.
The ``shift`` SDC times this setup with a 4 ns budget on every scan port.
Each ``scan_in`` port reaches the first flop of its chain through three delay cells (``HB4xp67``) in series.
With them every scan port meets hold at SS and FF with no external delay after the mean clock arrival (the ``scan_*`` rows of the port slacks above, from ``timing_shift_ss.rpt`` and ``timing_shift_ff.rpt``), so the tester needs no delay of its own on ``scan_in``.

Power
=====

The block's supply pins, ``VDD`` and ``VSS``, are its M7 straps: 15 of each, 0.544 um wide, running from y 2.151 to 194.409 um at a pitch of 10.8 um, ``VDD`` from x 5.072 um and ``VSS`` from x 3.888 um (left edges).
Connect them to the chip grid from M8, over their whole length where your grid allows.
Below M7 the block has M5 and M6 straps at a 5.4 um pitch, M1 and M2 rails on the rows, and M5 straps at a 2.7 um pitch over the SRAMs' M4 supply pins.
The keep-out has no grid below M5.
Use ``ugs_supplies.v`` for LVS at the top, since ``ugs.v`` leaves out the supply connections.

The limit for static IR drop is 3% of the supply on each rail, for the block and the chip grid together (``ir_drop_pct`` in ``signoff/ugs.limits.toml``).
The block takes the share below, measured from its M7 pins by sign-off's IR analysis of route-5 (``build/signoff/ugs/ir/VDD.log`` and ``VSS.log``), and your grid's drop to those pins must stay within the rest.
These are estimates, because the power rests on the SRAMs' Liberty views and on 2.0 mW for each 256x128 SRAM and 1.2 mW for each 256x64 and 128x64 SRAM.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Share of the supply
     - Left for the chip grid
   * - ``VDD``
     - 4.92 mV
     - 0.70%
     - 2.30% (16.1 mV at 0.7 V)
   * - ``VSS``
     - 4.66 mV
     - 0.67%
     - 2.33% (16.3 mV)

The block draws 53.9 mW on the bench workload at 900 MHz and TT (estimate, sign-off's power analysis of route-5, ``runs/signoff.csv``).

SRAM views
==========

The block holds seven SRAM macros of the kit (four ``fakeram_256x128``, two ``fakeram_256x64``, one ``fakeram7_128x64``).
The kit gives them a typical Liberty view only, which the block uses at both corners with a 10% derate.
Every slack on a path through an SRAM, in the Liberty models, the timing reports and the figures above, is therefore an estimate, as are the power and the IR drop.
The SRAMs have no layout in the kit and are empty cells in ``ugs.gds``, so DRC and LVS at the top treat them as black boxes too.

Group size
==========

A group holds at most L + 1 users, where L is the field [3:0] of ``GROUP_LIMIT`` at 0x01C (*UGS interface*, section Registers).
The register holds the group size minus one.
Write 15 for 16 users and 0 for one user.
Bits [31:4] are ignored, so a driver that writes the group size itself (16 as 0x10) gets groups of one user without an error.

``GROUP_LIMIT`` is in the core domain.
A core reset returns it to 15, and a reset of the APB domain alone keeps it.
If the system uses a group size other than 16, the driver must write ``GROUP_LIMIT`` after every core reset, before the first set that must use it starts grouping.

``ID`` reads 0x55475301 in releases 1.0, 1.1 and 1.2.
To find out whether the block has ``GROUP_LIMIT``, read 0x01C.
Releases 1.1 and 1.2 answer without ``apb_pslverr``, and release 1.0 answers with it.

At L = 15 the group stream is that of release 1.0, bit for bit and with the same cycle counts, so a precoder built for release 1.0 needs no change.
At a lower L the frame format is unchanged, but a group holds at most L + 1 users and more users can be left unplaced.
The frame does not carry L.
A write during traffic applies to the next set to start grouping, and a write in progress at that start can apply to either set.
If the precoder must know which L produced each frame, change L only through the steps in *UGS interface*, section Changing the group size.
Those steps set ``CTRL.HOLD``, so they pause the channel stream as described under Reading correlation values.

Reading correlation values
==========================

Software reads the correlation value of one pair through the ``CORR_ADDR`` and ``CORR_DATA`` window.
To read a complete set, it sets ``CTRL.HOLD`` and follows the procedure in *UGS interface*, section Reading a complete set.
A 64-user set has 2,016 pairs, and each pair takes one write and one read on APB, 4,032 transfers in all.

While ``HOLD`` is set no new set starts correlating.
The block stops taking sets once both set slots are occupied.
The channel estimator is then held, and the precoder receives no groups.
Set ``HOLD`` only where the system can accept that pause, for example in bring-up or diagnosis, and clear it as soon as the read is finished.

Rebuilding the views
====================

From a clean checkout, with the tools listed in the README installed:

.. code-block:: sh

   make views THREADS=8
   make check-final check-final-selftest THREADS=8

``make views`` runs the flow from synthesis to the final database and the GDS, which takes about four hours on 8 threads (detailed routing alone needs about 27 GB), and then writes the views.
The views alone take about 15 minutes on 4 threads: one session each for the LEF, the SPEF, the netlists and each Liberty model, and one for each mode and corner of the SDC and timing report (``flow/scripts/views_timing.tcl``).
A change to a constraint file or a view script rebuilds the views only.

``make check-final`` checks the views against the layout and against each other (``scripts/check_views.py``): the GDS, the LEF's pins, supply pins and obstructions against the final database, the SPEF's ports, both Liberty models against the netlist and the SDC, a top level per corner (``tests/views/top.v``), each hand-off SDC in a session of its own (``tests/views/sdc.tcl``) and each timing report.
It also writes the register file table (``build/flow/checks/regfile_table.rst``, from ``scripts/regfile_table.py``).
``make check-final-selftest`` runs each of those checks on a damaged copy, which it must fail.

``make runs-timing RUN=NAME`` writes a short excerpt of the four timing reports and the register file table to ``runs/timing-NAME.rst`` (``scripts/timing_excerpt.py``), for the run's record.
