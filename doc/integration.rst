=====================
UGS integration notes
=====================

The UGS block is delivered as one flat hard macro, ``ugs``, for the single instance on the SoC.
It sits between the channel estimator, which drives its channel stream, and the precoder, which takes its group stream, and it is configured and read over APB.
The ports and their behaviour are specified in *UGS interface*, and this note lists what the chip team must provide around the block.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``clk``
     - 900 MHz (1.111 ns), core and both streams
     - 100 MHz
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, APB
     - 100 MHz

Both clock pins are on the south edge.
The two clocks need no phase relation, because every crossing between them inside the block is synchronized.
The stream partners must be clocked by ``clk`` and the APB master by ``pclk``.
The port budgets of *UGS interface* count from the mean clock arrival at the block's port registers, and the Liberty view carries the clock insertion delay to those registers for balancing the chip's clock tree.

Resets
======

Provide ``rst_n`` for the core domain and ``presetn`` for the APB domain.
Both are asynchronous and active low, and each can be asserted alone, at any time, with its clock running or stopped.
Their minimum lengths are given in *UGS interface*, section Resets.
The block synchronizes each reset internally.
The chip needs no reset synchronizer of its own in front of it.

The same ``rst_n`` must also reset the channel estimator's end of the channel stream and the precoder's end of the group stream.
Both partners must restart at a set boundary after the reset.
The channel stream has no start-of-set mark, so an estimator that kept sending after a core reset would have the rest of its set taken as a new set.
A set cut off by the reset ends without ``tlast`` on the group stream and is not resumed.
The precoder must discard it.

``presetn`` can follow the reset of the APB interconnect.
A reset of the APB domain alone leaves the configuration and the stream traffic undisturbed.

Test
====

Tie ``scan_en`` to 0 in functional operation.
The nine scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk`` and from ``scan_in[8]`` to ``scan_out[8]`` on ``pclk``, with ``scan_en`` as the common shift enable.
During shift both clocks run at 100 MHz and both resets must be held high.
The chains are inserted in the delivered netlist.

Floorplan and pins
==================

The LEF gives the outline, pin positions and layers.
The core is 160.7 um wide by 192.2 um tall and the die 165.0 um by 196.6 um (run place-4 in runs/). These sizes can still change until the layout is signed off.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - channel stream (``s_axis_ch_*``)
   * - East, south end
     - group stream (``m_axis_grp_*``)
   * - South
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB (``apb_*``), ``scan_en``, ``scan_in``, ``scan_out``
   * - North
     - none

Place the channel estimator's stream end to the west of the block and the precoder's to the east, to keep the top-level wires within the stream budgets.
The block routes its signals on M1 to M7, so outside the keep-out the chip's routing over it must stay on M8 and above.

The 20 x 20 um area at the northeast corner of the block is reserved for the SoC's thermal monitor.
The block places no cells there and has no routing or power grid on M1 to M4 over it.
You can place the monitor there and route to it on M1 to M4.
The block's own routing and straps may cross it on M5 to M7.

Power
=====

The block's supply pins, ``VDD`` and ``VSS``, are its M7 straps.
Connect them to the chip grid from M8.
The block's static IR drop is held within 3% of each rail, measured from its M7 pins, with 2.0 mW for each 256x128 SRAM and 1.2 mW for each 256x64 and 128x64 SRAM.
The chip grid's drop to those pins adds to it, and the SoC's budget for the rails at the block must allow for both.

Hand-off views
==============

``make gds views`` builds every view from the final routed database into ``build/flow/results`` and ``build/flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the layout of ``ugs``
   * - LEF
     - outline, pins, and every layer up to M7 covered whole, except the keep-out on M1 to M4
   * - Liberty
     - the timing model of the block at SS and at FF, in the ``func`` mode, each written with that corner's views alone and without driving cells on the ports, with the outline's area and ``VDD`` and ``VSS`` as pg_pins
   * - Netlist
     - the final Verilog netlist with scan inserted
   * - SPEF
     - the block's extracted parasitics, from the kit's one set of extraction rules
   * - SDC
     - the ``func`` constraints as the final session read them; the ``shift`` constraints are ``flow/constraints/shift.sdc``

``make check-final`` reads the LEF and both Liberty views into a small top level (``tests/views/top.v``), one session a corner, and checks their pins against the netlist, their arcs against the SDC, and that the fast view is faster than the slow one.
No chip top level has read them yet.

The SRAM macros of the kit have typical-only timing views.
Every timing figure that passes through an SRAM, in the Liberty view and in the reports, is therefore an estimate.

Reading correlation values
==========================

Software reads the correlation value of one pair through the ``CORR_ADDR`` and ``CORR_DATA`` window.
To read a complete set, it sets ``CTRL.HOLD`` and follows the procedure in *UGS interface*, section Reading a complete set.
A 64-user set has 2,016 pairs, and each pair takes one write and one read on APB, 4,032 transfers in all.

While ``HOLD`` is set no new set starts correlating.
The block stops taking sets once both set slots are occupied.
The channel estimator is then held, and the precoder receives no groups.
Set ``HOLD`` only where the system can accept that pause, for example in bring-up or diagnosis, and clear it as soon as the read is finished.
