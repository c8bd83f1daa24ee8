grt-5 to grt-8, cts-7 and route-2: repair at global route, the tree's long wires, and detailed routing
=======================================================================================================

These runs take the flow from the clock tree to GDS. Setup is at SS and hold at SS and FF, in ps, with
parasitics estimated from placement (tree) or from the global routes (route). Slacks that reach an SRAM rest on
its typical-only view and are estimates.

Repair at global route (grt-5 to grt-7)
---------------------------------------

grt-4 ended with FF hold at -8.5 ps on eight endpoints, seven of them ``s_axis_ch_tdata`` into
``u_loader.beat_data``, and 31 slew misses, because nothing was repaired after global routing.
``global_route.tcl`` now repairs slew (10% margin, with the case analysis on ``scan_en`` lifted as at
placement), then setup at SS and hold at SS and FF (10 ps margin, HB delay cells freed), and routes each repair
again incrementally. A second slew pass follows the hold buffers.

After grt-6, 32 slew misses were left that ``repair_design`` never touched. The worst net was
``u_corr.operand_address[10]``, a constant that crosses the kept boundary of the register file, driven by one
TIELO cell into 83 gate inputs at 356.9 ps against the 320 ps limit::

    Net u_corr.operand_address[10]
     Total capacitance: 70.2-88.9
     Number of loads: 83
    Driver pins
     u_corr.u_fetch._3184_/L output (TIELOx1_ASAP7_75t_L) (56, 44)

``place.tcl`` now runs ``repair_tie_fanout`` for TIELO and TIEHI before buffering, which added 87 and 59 tie
cells (grt-7).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS
     - Hold SS / FF
     - Hold buffers at route
     - Slew misses
   * - grt-4
     - no repair after global routing
     - +28.7
     - +3.0 / -8.5
     - 0
     - 31
   * - grt-6
     - slew, setup and hold repair after global routing
     - +27.4
     - +18.5 / +9.9
     - 114
     - 32
   * - grt-7
     - a tie cell for every tie load, from placement on
     - +26.9
     - +20.8 / +10.0
     - 117
     - 0

Overflow was 0 in every run.

Long wires in the tree (cts-7, grt-8)
-------------------------------------

Sign-off holds the registers on port paths within 5% of the period (55.6 ps) of the mean register arrival.
After cts-6 the loader's registers in the north-west corner arrived up to 58.7 ps after that mean at SS, with
the whole ``clk`` spread at 90 ps. The clock path of ``u_loader.beat_data[62]`` showed where the time went::

     8   37.8   48.4   37.7 1420.0 ^ clkbuf_3_5_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    16   26.9   39.0   54.4 1474.3 ^ clkbuf_5_21__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
    10    5.3   19.6   61.2 1535.5 ^ clkbuf_leaf_61_clk_regs/Y (BUFx8_ASAP7_75t_L)

``clkbuf_5_21__f_clk_regs`` stood at (26, 118) um and its 15 leaf buffers at y = 169 to 186 um, so a 60 um wire
slowed every leaf it fed. Three changes were tried on a copy of the placed database, each measured right after
the tree with the SDC's own arrival procedure:

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest register after the mean (SS)
     - clk spread
   * - tree as before (cts-6)
     - +58.7
     - 90.1
   * - ``-balance_levels``
     - +58.7 (no change)
     - 90.1
   * - ``-obstruction_aware``
     - +58.7 (no change)
     - 90.1
   * - sink clusters of 10 within 40 um
     - +53.3
     - 81.6
   * - leaf buffers of late registers fed one level up
     - +78.7 (worse: the upper nets got longer)
     - 111.5
   * - tree buffers over 30 um from their sinks' centre moved halfway to it (cts-7)
     - +43.0
     - 71.5

The last is in ``cts.tcl``. It moved 13 buffers, and 20 um gave the same result. cts-7 then gave setup
+56.6 ps and FF hold +7.6 ps with 2,994 hold buffers (3,125 before), and grt-8 setup +28.1 ps, hold +26.8 ps at
SS and +10.0 ps at FF with 91 more hold buffers, overflow 0 and no slew, capacitance or fanout miss. Global
route usage was 85.0% on M2, 78.1% on M3 and 53.4% on M4 of the derated capacity.

Detailed route (route-2)
------------------------

``detailed_route`` ran 64 iterations on 8 threads in 83 minutes, with a peak of 26.7 GB. The markers fell from
20,801 after the first iteration to 3,743, 2,858, 142 and 10, and 2 were left from the eighth iteration on::

    violation type: Metal Spacing
        srcs: inst:u_conf_mem.u_sram.u_macro net:u_corr.u_corr_mem.u_corr_mem1.read_data[0]
        bbox = (146.1440, 90.3840) - (146.1680, 90.4320) on Layer M4

Both are in the SRAM column on the east edge, where the macros abut. The lowest output pin of each upper SRAM
(``rd_out[0]``, 48 nm above its edge on M4) lies closer to the lower SRAM's M4 obstruction than the spacing rule
allows, so no wire to that pin can be clean. The route had 535,310 um of signal wire, 112,164 um on M2 and
186,997 um on M3, and 830,040 vias. Antenna check: no violation (the kit has no antenna rules).

Sign-off on route-2
-------------------

``signoff run signoff/ugs.toml`` on route-2 (fill, final and GDS stages without the ECO) took 24 minutes on 6
cores. Every check passed except three, apart from pending rows that no longer had anything to cover::

    OPEN  routing      4 of 5 items passed, 1211 s
            fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_conf_mem.u_sram.u_macro and
            u_corr.u_corr_mem.u_corr_mem1.read_data[0] at 146.156 90.408 um, ...
    OPEN  slack        36 of 39 items passed, 522 s
            fail hold/shift/SS: -0.27344 ns (at least 0), scan_en to u_rank.g_entry[26].metric[2]$_DFF_P_/SE;
            837 of 27093 endpoints miss, by 80.89 ns in all
    OPEN  electrical   7 of 13 items passed, 521 s
            fail slew/func/FF: 51 pins over; worst u_corr.u_opreg.g_entry[14].word[32]$_DFF_P_/SE 0.3465 ns (at most 0.32)

Setup slack was +57.0 ps (func, SS), and the clocks check passed with the tree of cts-7. Power was 53.6 mW, an
estimate because the SRAMs' power comes only from their Liberty views. The shift hold miss comes from the flow,
which times func alone, where ``scan_en`` is held at 0. In shift, ``scan_en`` is timed against both clocks, and
from the mean ``pclk`` arrival (86 ps) its buffer tree reaches the ``clk`` registers' SE pins about 300 ps before
their clock. The slew misses are on that same buffer tree.

ECO on the routed layout (eco-1)
--------------------------------

The ``eco`` stage reads the routed database with parasitics extracted in a session of their own, because
extraction drops the router's patches from the database that it reads. It then:

- moves the two lower SRAMs of the east column down by one and two supply pitches (0.768 um), into the 2 um halo
  below the column, so that their power pins still meet the macro grid's vias;
- puts eight HB4 delay cells between the ``scan_en`` port and its buffer tree (about 250 ps at FF and 450 ps at
  SS, against a shift budget of 4 ns);
- repairs slew with the case analysis on ``scan_en`` lifted, then setup and hold with 5 ps of margin;
- takes the wires off every net whose pins changed or moved and routes them again.

eco-1 stopped in its detailed route after 57 minutes on 6 threads (29 GB). Before it, the repair had found 14
slew violations (8 buffers) and no setup or hold miss in func, and 376 nets were touched, 360 of them unwired. The
first three iterations left 2,492 and 1,476 markers, and then the router stopped::

    [ERROR DRT-1231] Pin u_rank.g_entry\[23\].g_slot\[1\].user\[1\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_rank.g_entry\[42\].g_slot\[0\].user\[1\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_corr.u_norm.g_store\[29\].norm\[0\]$_DFF_P_/SI does not have access point

None of these nets was touched by the ECO. Taking their wires off too and routing again is the next step, and is
not done. Until the ECO routes clean, fill runs on the detailed route itself (``FILL_INPUT``), so the final layout
is route-2's.

Own checks on route-2
---------------------

``make check-final`` passed on the route-2 layout, and ``make check-final-selftest`` failed each check on its bad
input as required:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on route-2
     - Bad input that it failed on
   * - floorplan and scan (``check_floorplan.py``)
     - all items pass; 8,710 flops on nine chains; no M1 to M4 wiring over the keep-out
     - a channel SRAM moved off the north edge
   * - Vt mix (``check_vt.py``)
     - SLVT 0.25% (limit 28%)
     - 30.25% SLVT after cells were swapped in memory
   * - clock arrivals (``report_clocks.tcl``, ``check_clocks.py``)
     - clk 336.9 to 397.9 ps at SS (mean 367.3), port registers at most +30.3 ps (window 55.6); FF +25.5 ps
     - ``s_axis_ch_tready``'s clock behind eight extra buffers: +74.5 ps
   * - register file (``check_regfile.py``)
     - 9,254 cells, 1,578.0 um2 (limit 1,827.1); worst read port +227.8 ps at SS, +607.4 ps at FF
     - one read port's slack set to -12.5 ps
   * - scan shift (``scan_shift.py``)
     - all nine chains shift 2,226 cycles with no wrong or unknown bit (128 s in Icarus)
     - one SI tied low (chain 4) and one SE tied low (chain 8)
   * - four-state (``tests/xcheck/run.sh``)
     - no control output unknown after reset
     - its own self-test

The own clock check and sign-off's clocks check agree on the worst port register (+30.3 ps at SS).

Recorded sign-off run
---------------------

``signoff run signoff/ugs.toml --record`` on route-2, with the three open items in ``signoff/pending``, took 22
minutes on 8 cores and wrote ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 1160 s
    PASS  rtl          7 of 7 items passed, 1222 s
    OPEN  routing      4 of 5 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1295 s
    SIGNOFF OPEN ugs (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Its figures: setup slack +57.0 ps, hold slack -273.4 ps (shift), 53.6 mW, 535,310 um of wire, cell area
10,181 um2, die 32,437 um2. DRC ran the flow's KLayout deck on 68 of the die's 340 windows. 29,167 markers in 16
rules that stock blocks also break were not judged.

ECO retry (eco-2)
-----------------

eco-2 also took the wires off every net of the 90 cells that touch a changed cell in its row (478 nets in all). It
stopped at the same point after 50 minutes, with the same three pins and 1,515 markers left after the second
iteration. The three flops are SDFHx1 cells at (52.4, 3.5), (64.7, 18.9) and (116.3, 163.4) um, far from the moved
SRAMs (x from 146.1 um) and from each other, so neither the macro move nor the neighbourhood of the repairs
explains them. Taking the wires off those three flops' nets, as the next step, has not been tried. The neighbour
step was not kept in ``eco.tcl``.
