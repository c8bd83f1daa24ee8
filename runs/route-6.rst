route-6: release 1.2, a new layout of the repaired RTL
======================================================

route-6 is the release run of release 1.2. It was built from an empty ``build/`` on 8 threads, with the RTL of
commit 75d7e1f (the crossing and STATUS repairs, crossing-1) and the flow of commit 21988ac. Release 1.1's
layout was an ECO on release 1.0's, and its build folder was gone, so the repair was carried into a new run of
the flow rather than a second ECO. The floorplan, the settings and the scripts are release 1.0's, with the
changes below.

Changes on the way
------------------

- The first attempt ran ``make grt`` with a bound from the raw resets to the reset copies' synchronizers in
  ``func.sdc``. Sign-off's early run on its placement failed on it::

      fail paths: 2 of 31 exceptions match no path in any mode: set_max_delay at flow/constraints/func.sdc:105, set_false_path at flow/constraints/func.sdc:106

  STA does not time through the clear arc of the copy's synchronizer, so the bound had nothing to bound. The two
  lines were removed (commit 8f6f654), detailed routing of the first attempt was stopped, and the run started
  again from placement. Placement, the tree and global route gave the same figures both times.
- ``make eco`` at release 1.1's commits also ran release 1.1's ECO chain, because ``eco/eco.mk`` gave the phony
  ``eco`` target a second prerequisite (``make -n eco`` showed ``git archive 78182db``). The Makefile no longer
  includes ``eco/eco.mk`` (commit 2844880). The make that had started detailed routing was stopped once the router
  ran, so that routing went on alone, and the later stages ran from a new make.
- The ECO on the extracted layout found one slew violation and repaired it. Its in-place detailed route now takes
  the wiring off the ``clk`` and ``pclk`` port nets first (commit 21988ac), as release 1.1's clean-up did, because
  the router has lost a clock port's connection when it rips up a wire that reaches the off-grid port pin (DRT-0206
  in eco-4 and route-4, each followed by a full reroute of 90 minutes). The first in-place attempt, without it, was
  stopped after a few minutes.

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
     - none (68,658 cells, sha256 ``27c15bf7...03fde7cd``)
   * - Placement
     - 17 min
     - +87.44
     - +29.92 (SS)
     - not timed
     - none
   * - Tree
     - 4 min
     - +50.6
     - +8.8 (FF)
     - -22.8 (FF) before repair, +10.0 (FF) after
     - 906, 21
   * - Global route
     - 23 min
     - +16.8
     - +19.6 (FF)
     - +7.7 (FF) before repair, +17.7 (FF) after
     - 4,196, 1
   * - Detailed route
     - 78 min, peak 27.2 GB
     - see the next row
     - see the next row
     - see the next row
     - none (no router marker, 541,205 um)
   * - ECO, extracted
     - 59 min (route 55 min, peak 27.9 GB)
     - +29.8
     - +9.9 (FF)
     - +25.8 (SS), +9.9 (FF), reported only
     - none; one slew repair (two buffers on one net)

On the extracted routed layout, before the ECO, both modes met setup and hold at both corners (func setup +29.8 ps
at SS, hold +9.9 ps at FF), and one net broke the slew limit::

    u_corr.u_opreg._20003_/B2             320.00  356.69  -36.69 (VIOLATED)
    u_corr.u_fetch._3437_/Y               320.00  343.47  -23.47 (VIOLATED)
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.

The driver ``u_corr.u_fetch._3437_`` feeds 15 register file muxes. The repair's in-place route, with the three
nets whose wires end on a pin at a gcell line and both clock port nets unwired, ended with no marker::

    eco route: 3 nets end on a pin at a gcell line, 3 wires taken off at 10 s
    eco route: 2 clock port nets taken off at 10 s
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:27:48, elapsed time = 00:52:57, memory = 25128.06 (MB), peak = 27888.11 (MB)

Sign-off
--------

``signoff run -j 8 --record signoff/ugs.toml`` on the final layout gave SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record with nothing to judge. ``make check-final`` and ``make
check-final-selftest`` passed. Timing is summarized in ``timing-route-6.rst``. Release 1.2 is commit aa38efe, and
``signoff run -j 8 signoff/ugs.toml --release`` on it gave SIGNOFF PASS with 29 checks passed, the record among
them (20 of 20 figures equal to ``runs/signoff.csv``).

.. code-block:: text

   setup/func/SS   0.067162 ns, u_corr.u_norm.m1_partner_norm[3]$_DFF_P_/QN to u_corr.u_norm.m2_bound_low[28]$_DFF_P_/D
   hold/func/FF    0.000226 ns, s_axis_ch_tdata[40] to u_loader.beat_data[40]$_DFFE_PP_/D
   hold/shift/FF   0.000226 ns, s_axis_ch_tdata[40] to u_loader.beat_data[40]$_DFFE_PP_/D
   drop/VDD        0.87871 % (at most 3), 6.15 mV at clkbuf_5_16__f_clk_regs
   routing         0 of 74631 signal nets open, 0 violations, 0 shorts
   SIGNOFF PASS ugs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco-1.1)
     - Release 1.2 (route-6)
   * - Setup at SS, func
     - +33.9 ps
     - +67.2 ps
   * - Hold at FF, func and shift
     - +9.9 ps
     - +0.2 ps
   * - Cells, synthesized and placed
     - 68,620 and 74,612
     - 68,651, and 74,537 logic cells with 3,967 taps (fill aside)
   * - Cell area
     - 10,398.1 um2
     - 10,391.6 um2
   * - Wire length
     - 559,309 um
     - 541,481 um
   * - Power (estimate)
     - 53.9 mW
     - 54.0 mW
   * - IR drop, VDD and VSS (estimates)
     - 0.70%, 0.67%
     - 0.88%, 0.61%

Hold at FF ended at +0.2 ps, on an input port path, against +9.9 ps on the extracted layout before the ECO. The
ECO's route changed only the repaired net, the three split-end nets, both clock port nets and what the router
ripped up around them. ``make check-final`` reads the loader's port registers up to +31.4 ps after the mean clock
arrival at FF and +40.0 ps at SS (route-5: +20.7 and +29.9 ps, within the 55.6 ps window both times), and the input
budget's minimum delay of 0 ps counts from that mean, which accounts for the thin margin. Why their arrivals spread
further was not traced. Setup rose by 37 ps over the
same step. A second ECO for hold margin would cost another in-place route of about an hour and was not taken.

``make route-again`` (a detailed route in place on ``5_2_route.odb`` with nothing changed, on 4 threads) was started
to retry DRT-1231, which stopped the same experiment on route-5's layout ten minutes into its 0th iteration. A first
start was stopped after 19 minutes to leave memory for the sign-off run, and a second after 29 minutes, with no
router message past the guides, so that the release could land. The retry is not decided.
