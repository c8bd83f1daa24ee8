eco-1.1: GROUP_LIMIT as a functional ECO on release 1.0's routed layout
=======================================================================

eco-1.1 is the first run of release 1.1. It takes release 1.0's final database, patches the GROUP_LIMIT change
into it with every other cell held in place, and routes the patch incrementally. It ran on 8 threads with
``make eco-start``, ``eco-plan``, ``eco-patch`` and ``eco-route`` from commit c09235d, and then from e1fd7f8 and
719f622 (the scratch route; round 2 ran with 719f622's scripts before its release list was read through
``eco/eco_nets.py``, which resolves the same names). The first
session's detailed route stopped with DRT-0206; the second routed the patch in a scratch session with every
other wire held (attempt 3), and its layouts passed every check of the sign-off command that was run on them but
routing, where corner-spacing violations between routed and held wires remained. A clean-up in place with both
clock port nets unwired removed them (commit 9c50157). The release build, from an empty ``build/`` on a new
machine with commit f511069's scripts (``make eco-start``, ``make eco-gds``, then ``make eco-check`` and
``signoff run``), is described in its own section below; its figures are release 1.1's, signed off at commit
18c4a0f.

Reason for the RTL change
-------------------------

The RTL was frozen at d4b06bf. This change was asked for as a change request: a configurable group size
(GROUP_LIMIT at 0x01C, groups of at most L + 1 users, L latched when a set starts grouping, reset 15). The
design review of the change is in the design review table (rows C1 and G1 to G7).

Start: release 1.0, rebuilt
---------------------------

``make eco-start`` extracts commit 78182db with ``git archive`` into ``build/release-1.0`` and runs its own
``make grt`` and ``make route eco fill final gds`` there. On this machine global route took 54 minutes and
detailed route to GDS 84 minutes. The rebuilt DEF equals the released one::

    bf8ffdada0a795744905ee15287b1aea174b87cf490cbb7ecee5e69bfdec4b55  6_final.def   (released: bf8ffdad...)
    7ce7eecca01e00b3b2d0f631134e36c443ba94a24b736594cccbaa7fa9a96d07  6_final.gds   (released: 9c3e8558...)

The GDS checksum cannot match another machine's. A second stream of the same DEF here gave another checksum
(87a98567...), and the two files are identical record for record once the BGNLIB and BGNSTR date records are
set aside (13,900,996 records each). The GDS carries the time it was written, and only that differs. The start is
therefore checked by its DEF, whose checksum ``eco/release-1.0.sha256`` holds and ``make eco-start`` compares
before any patch.

The patch
---------

``eco/plan.py`` compares the start layout with the new synthesis (``flow/synth/synth.tcl`` unchanged, on the new
RTL). Registers, clock gates, SRAMs and ports cut both netlists. Each endpoint is compared by random simulation
of 4,096 vectors, drawn at eight densities so that sparse blocks pass the 64-bit conflict test. Any endpoint
whose cone reaches a gate of the resynthesised units (``u_group``, ``u_regs``) is also proved equal with z3,
since random vectors never hit the 12-bit address decode of 0x01C. Each changed endpoint's cone is copied from
the new netlist, and a start net with the same function stands in for a copied gate wherever the signatures
agree and z3 proves it. The old gates that then drive nothing are swept.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints changed
     - Cells added
     - Cells removed
   * - grouping (``u_group``)
     - 40 ``count`` bits, 8 mask clock-gate enables, ``record_group``, ``record_placed``
     - 703 and 4 registers (``limit``)
     - 1,144
   * - register block (``u_regs``)
     - none (new register)
     - 90 and 4 registers (``group_limit``)
     - 27
   * - crossing (``u_cdc``)
     - ``response_data[3:0]``, ``response_error``
     - 5
     - 5

In all, 57 endpoints changed and 8 registers were added, 798 cells were added and 1,176 removed, and 353 nets of
the start layout were reused after 2,362 proofs. The grouping loop's fit test changed in every group, so the
conflict reduction behind it was resynthesised with it. No register of release 1.0 was removed or renamed.

The new registers are scan flops. Each is clocked from the leaf of the nearest ungated register of the same
clock and spliced into that register's chain just ahead of it, so the chain count and the chain ends stay
as they were.

``eco/patch.tcl`` applies the plan in one session between ``global_route -start_incremental`` and
``-end_incremental``, after taking the fill out. Every unchanged cell was LOCKED during
``detailed_placement``, and the 798 new cells moved 3.6 um at most from the centre of the cells they connect to.
1,708 nets were touched (pins changed or moved); 908 of them had wires, which were taken off.

Before the route, ``signoff run --only equiv,frozen`` on the patched database passed: the patched netlist equals
the new synthesis (6 of 6 items, scan_en held at 0), and ports, pins, pin order, outline, placement and clock
tree are release 1.0's except for the listed cells.

Timing of the patch before routing
----------------------------------

A func repair session on the patched database (``flow/scripts/eco.tcl``, release 1.0's extracted SPEF for the
kept nets and placement estimates for the new ones) found nothing to repair::

    corner      setup_wns    setup_tns     hold_wns     hold_tns
    ss               59.4          0.0         33.0          0.0
    ff              327.2          0.0         10.9          0.0

These are the flow's own figures, not sign-off's, and shift was not timed on the patch.

Detailed route
--------------

Three methods were tried, in this order. Each figure below comes from the router's own log lines.

Attempt 1: in place, on the kept wiring (``ECO_ROUTE_METHOD=incremental``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco_route.tcl`` first took the wires off the 7 nets whose kept wiring ends on a gcell line over a pin (the
DRT-1231 cause found in route-5), then ran ``detailed_route`` on the patched database with every other wire in
place. The 0th iteration, where every earlier ECO route had stopped with DRT-1231, ran through::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 3770 violations.
    [INFO DRT-0199]   Number of violations = 4219.
    [INFO DRT-0267] cpu time = 02:44:15, elapsed time = 00:22:24, memory = 24026.61 (MB), peak = 26594.32 (MB)
    [INFO DRT-0199]   Number of violations = 1889.
    [INFO DRT-0199]   Number of violations = 1751.
    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 100% with 50 violations.
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

The router reworks the whole die in place (track assignment of all 799,540 guides, 27.9 GB at its peak), and
the error came 50 minutes in and named no net in the log.

Attempt 2: name the nets of the connectivity error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router prints the nets of DRT-0206 on its standard output, which the make loop had sent to ``/dev/null``
(it now keeps it in ``route_N.out``). Run again with the same inputs and threads, the route repeated attempt 1
exactly (4219, 1889, 1751 and 50 violations) and named one net::

    Error: pclk 1 pin not visited #guides = 14
    Error: checkConnectivity break, net pclk
    Objs not visited:
    frPathSeg: begin (90930 464 ) end ( 90960 464 ) layerNum 12
    ...

Every wire object of ``pclk`` from its port at the die's south edge to its first buffer is listed as not
visited: the router lost the port's connection to a wire that it had kept. ``pclk`` is not a net of the patch.
The rerun with ``pclk`` unwired as well, the remedy that the DRT-1231 stops took, has not run: attempt 3
routed the ECO first, and each in-place run costs 50 minutes and 28 GB.

Attempt 3: the touched nets alone, every other wire held (``ECO_ROUTE_METHOD=scratch``, the default)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/scratch_def.tcl`` writes the patched database as DEF with its route guides. ``eco/scratch_route.py``
reads the DEF in a session of its own and turns each of the 72,978 nets that still have wiring into special
wiring of the same net (1,590,805 shapes: segments and vias from the wire's path iterator, and the router's
patches, which that iterator leaves out, from the wire's opcodes). The router can then neither rip up nor move
them. The 1,706 nets without wiring (the touched nets of two pins or more) are routed on that fixed
background. ``eco/splice.py`` then decodes each routed wire and encodes it again on the same net of the patched
database, by name, and checks that each spliced wire decodes to the same sequence as its source. Every held net
keeps the wiring of release 1.0 bit for bit, since its wire in the patched database is never touched.

The first trial (3a) routed globally inside the scratch session. That global route does not see the held
special wiring, so its guides ran through full gcells, and the detailed route did not converge: 4,266, 2,894,
3,036 and 2,615 violations after iterations 0 to 3 (shorts on every layer up to M7). It was stopped. The guides
of the patch's own incremental global route, which routed the touched nets around the global routes of every
other net, are read instead (``read_guides``). With them (3b) the router went from 1,796 violations after the
0th iteration to 26 after the 10th, and then stalled: 25 of the 26 markers were M2 shorts against a held wire,
which no further iteration can move.

So the scratch route releases such nets. When markers remain after ``ECO_SCRATCH_END_ITER`` (20) iterations, the
held nets that they name are listed, and the next pass takes their wiring off and routes them with the touched
nets. In the first ``make eco-route`` (commit e1fd7f8's method, no list of released nets yet):

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Violations after each iteration
     - Time
   * - 1
     - 1,706
     - 1,796, 543, 592, 136, 81, 54, 50, 49, 49, 26, 26, 24, 24, 24, 24, 24, 34, 32, 24, 24; 24 M2 shorts left,
       16 held nets in them released
     - 37 min (8 threads, sharing the machine)
   * - 2
     - 1,722 (the 1,706 and the 16 released)
     - down to 0
     - 13 min

The splice wrote 1,722 wires, each decoding to its source, in 7 seconds.

The router's own verdict was not enough. ``signoff run --only routing`` on that layout failed with 155
violations, and on the layout of trial 3c (17 nets released from 3b's markers, no marker left at the 12th
iteration) with 161. On 3c: 141 corner-spacing violations on M2 to M4, 16 M2 shorts and 4 end-of-line
violations, every one between a routed net and a held net or a new cell. The router judges neither a routed
wire's corner spacing to a fixed special wire nor a fixed wire against a new cell's pins. Half of the 161 lie
on a new cell: the patch placed new cells under held M2 wires, as at (109.0, 35.0) um, where ``u_seq._171_``
runs on M2 over the new ``u_regs.group_limit[1]`` and covers its D pin. The rest lie along the routed wires, up
to 48 um from any new cell.

``eco/release_from_routing.py`` turns such a report into the held nets to release, and
``eco/release-1.1.nets`` (generated by it, committed) is the list that ``make eco-route`` releases from the
start. Each round below ran ``make eco-route`` with the list then committed and judged the spliced layout with
``signoff run signoff/ugs.toml --only routing`` (``-D eco_build`` pointing at it):

.. list-table::
   :header-rows: 1

   * - Layout
     - Held nets released
     - Nets routed
     - Router's last markers
     - Sign-off routing violations
   * - trial 3c
     - 17 (3b's markers)
     - 1,723
     - 0
     - 161: 141 corner spacing (M2 to M4), 16 M2 shorts, 4 end-of-line
   * - ``make eco-route``, pass 2 above
     - 16 (its pass 1's markers)
     - 1,722
     - 0
     - 155
   * - round 1
     - 148 (the held nets of 3c's 161 and the 16)
     - 1,854
     - 0, at the 7th iteration
     - 86, all corner spacing (25 M2, 60 M3, 1 M4)
   * - round 2 (``eco/release-1.1.nets`` as committed)
     - 253 (round 1's and the 155's too)
     - 1,959
     - 0, at the 7th iteration
     - 70, all corner spacing (19 M2, 49 M3, 1 M4, 1 M5)
   * - round 3 (a trial; its list, round 2's and the 70's held nets, is not committed)
     - 320
     - 2,026
     - 0, at the 7th iteration
     - 61, all corner spacing (14 M2, 45 M3, 2 M5)

Releasing removed the shorts and the end-of-line violations at once, since those lay on the new cells, but the
corner-spacing violations fall slowly: each released net is routed again, often far from the patch (round 2's
lie as far west as x = 57 um, in the operand register file), and its new wires meet other held wires. Every
one of round 2's 70 is again between a routed net and a held one. The scratch method therefore does not reach
a clean layout by release alone at this rate; a router that judged corner spacing against fixed wiring, or a
clean-up pass that does, is needed. Round 2's layout is what ``make eco-route`` builds from this commit; round 3 (161, 86, 70, 61) confirms the slow fall.

Clean-up in place, with ``pclk`` unwired (attempt 2's remedy)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On round 1's spliced layout, where every net is regular wiring again, ``pclk``'s wire was taken off and
``eco_route.tcl`` ran ``detailed_route`` in place (6 threads), so that the router judges every rule between all
nets and rips up whatever stands in a violation. It is the slow path: the router works over the whole die again
and rips up what it needs to, at 26 GB and 5 to 18 minutes an iteration on a shared machine. With ``pclk``
unwired it passed the 3rd iteration's post-processing, where attempts 1 and 2 stopped with DRT-0206:
violations after iterations 0 to 7 were 1,755, 1,747, 1,735, 161, 76, 10, 10 and 0, and the route ended after 1 h
56 min (peak 27.5 GB, 559,238 um of wire). ``signoff run --only routing,frozen`` on that database
(``-D eco_build`` pointing at it) then found 0 rule violations and 0 shorts, and passed frozen (798 cells added,
1,176 removed, none moved or resized, 4,232 nets with changed wiring), but one open::

    fail opens: 1 of 74702 signal nets open: clk (port clk on M5 at 93.991 0.250 um does not reach clkbuf_0_clk/A)

It is the fault that DRT-0206 named on ``pclk``: in place, the router loses a clock port's connection to the wire
that it kept, and this time its own check did not stop on it. The two ports stand 3 um apart on M5 at the south
edge (``pclk`` at x = 90.93 um, ``clk`` at 93.99 um), and neither pin's centre lies on a routing track (DRT-0422
for both). In the layout that went in, ``clk`` reached its port by an M5, M6, M7, M6, M5 stack from (93.99, 0.46)
up to (93.99, 19.45) um and then M4 to its first buffer; in the layout that came out, every wire of that stack was
gone and the rest of the net was routed, without the port.

Clean-up in place, with ``pclk`` and ``clk`` unwired (the default from commit 9c50157)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/eco.mk`` now runs the clean-up after every scratch route (``ECO_CLEANUP ?= 1``) and unwires both clock port
nets first (``ECO_CLEANUP_NETS ?= pclk clk``), so that the router routes each from its port again, as in the
full route of release 1.0, instead of keeping a wire that it can lose. ``make eco-route`` from commit 9c50157 ran
the scratch route with round 2's committed list (253 released nets, one pass, no marker) and then the clean-up,
on 8 threads:

- The scratch route, run a second time on the same inputs, wrote a spliced database byte-identical to the one of
  the first round 2 run (sha256 ``48e90001...dc4c`` both times): the scratch route repeats exactly.
- The clean-up's violations after iterations 0 to 8 were 1,772, 1,737, 1,724, 124, 32, 6, 1, 1 and 0. It ended
  after 1 h 19 min (peak 28.1 GB, 852,050 vias) with no router marker and 0 antenna violations.
- ``signoff run signoff/ugs.toml --only routing,frozen`` on that database (``-D eco_build`` pointing at it):
  routing 5 of 5 items passed (0 of 74,702 signal nets open, 0 rule violations, 0 shorts, none above M7,
  559,309 um of wire); frozen 7 of 7 passed, with 798 cells added, 1,176 removed, none resized or moved, and
  4,472 nets rerouted (6.0% of the 74,702 signal nets, against 1,959 that the ECO routed itself: the clean-up
  rips up and reroutes around each violation).

Timing after the route
~~~~~~~~~~~~~~~~~~~~~~

The repair sessions (``flow/scripts/eco.tcl``, each mode on the extracted layout) found nothing to repair in
either mode on trial 3c's layout and on round 2's spliced layout, so the repair's route kept the layout as it
was (0 nets to route). The flow's own figures on round 2's spliced layout: setup +58.6 ps at SS, hold +10.1 ps
at FF, in func and in shift.

On the cleaned-up layout (``make eco-repair`` from commit 9c50157), func again found nothing (setup +58.1 ps at
SS, hold +9.9 ps at FF; no margin in func). Shift repairs hold with the flow's 10 ps margin, and one endpoint
stood at +9.9 ps (``u_corr.u_corr_mem.u_corr_mem1.u_macro/wd_in[24]``, reached from the scan input of
``u_corr.g_lane[3].u_lane.acc_re[9]``): one hold buffer was inserted, legalized with every other cell locked
(0.0 um of displacement), and shift hold read +10.8 ps after it. Its two nets went through the scratch route (one
pass, no marker, 74,683 nets held) and then the clean-up in place with ``pclk`` and ``clk`` unwired, as after the
patch: violations after iterations 0 to 6 were 974, 945, 944, 19, 7, 7 and 0, in 1 h 7 min (peak 28.9 GB).

``signoff run signoff/ugs.toml -D eco_build=build/eco_prev --only logic,layout,timing`` on trial 3c's layout,
filled and streamed by the release's own stages, passed placement, structure, grid, frozen, crossings,
parasitics, electrical, slack, corners, macros, power, clocks, constrained, exceptions, sdc, ir and rtl, and
failed routing (the 161 above); size and equiv could not run in that folder, which lacked the synthesized
netlist. Its figures: setup +33.1 ps at SS (``m_axis_grp_tready`` to ``u_out.set_count[15]``), hold +10.5 ps at
FF in both modes, power 53.9 mW and IR drop 0.70% (estimates), 559,068 um of wire, and from the frozen check
798 cells added, 1,176 removed, none moved or resized, and 2,899 nets rerouted. That layout is not the one that
``make eco-route`` builds now, and sign-off figures of round 2's layout were not taken.

Function of release 1.1
-----------------------

From commit 5c72457 (bench and model of the change), ``signoff run signoff/ugs.toml --only
lock,design,bench,coverage,mutants -j 4`` passed: 15 of 15 bench items, coverage 99.66% of lines and 99.41% of
branches, mutants 28 of 30 and 17 of 20 (none of the 50 drawn falls in the new lines). The workload's figures
are release 1.0's: set_cycles 16,914 and set_latency 18,340. ``tests/limit_mutants/run.sh`` caught 12 of 12
mutants of the new lines, and its self-test failed on a mutant that changes nothing, as it must.

Release build from an empty build (commit f511069)
--------------------------------------------------

Commit f511069 moves the clean-up in place to the end of the repair stage (``ECO_CLEANUP_AT=repair``, the
default): the repair reads the spliced layout's extraction, and one clean-up then routes in place whatever the
patch's and the repair's scratch routes left, instead of one clean-up after each (two whole-die routes of about
70 to 80 minutes when the repair changes the layout, as it did above). ``ECO_CLEANUP_AT=route`` keeps the former
order. The build ran on a new machine with an empty ``build/``, on 8 threads:

- Start: ``make eco-start`` rebuilt release 1.0 from commit 78182db in 2 h 25 min (synthesis 2 min, placement
  20, the tree with its shift session 4, global route with its shift session 29 while CI ran alongside, detailed
  route with its shift session 1 h 26 min, of which the router 1 h 21 min with a peak of 27.9 GB, and the ECO,
  fill, final database and GDS 3). The DEF's sha256 equals the released one
  (``6_final.def: OK`` against ``eco/release-1.0.sha256``); the GDS's is ``ccc666ad...``, which differs from
  both earlier streams only by the date records, as above.
- Synthesis of the new RTL, the plan and the patch gave the figures above: 798 cells added, 1,176 removed, 353
  start nets reused.
- The scratch route (round 2's committed list, 253 released nets) routed 1,959 nets in one pass with no marker
  (16 min), and the spliced database is byte-identical to those of the two earlier runs (sha256
  ``48e90001...dc4c``): the patch and the scratch route repeat exactly on another machine.
- Repair on the spliced layout's extraction: nothing in func (no setup, slew or hold violation) and nothing in
  shift (no hold violation below the 10 ps margin), so the repair's route had 0 nets to route.
- Clean-up in place with ``pclk`` and ``clk`` unwired: violations after iterations 0 to 8 were 1,772, 1,737,
  1,724, 124, 32, 6, 1, 1 and 0, the same as in the earlier clean-up of the same spliced layout. It ended
  after 1 h 9 min (router 1 h 5 min, peak 28.6 GB, 852,050 vias) with no router marker and 0 antenna violations.
- ``make eco-gds``: fill, final database and GDS from the cleaned-up layout (1 h 36 min for ``make eco-gds``
  from the start check, the clean-up included).
- ``make eco-check``: the hand-off views, ``eco-route-selftest``, ``check-final``, ``check-final-selftest`` and the
  tree report, run alongside the sign-off run: all passed (exit 0, 30 min). ``check-final``: floorplan and scan (9 chains,
  8,718 flops, 0 scan flops left out), Vt mix 0.24% SLVT, clock arrivals at the port registers (clk at SS worst
  +30.3 ps, at FF +20.7 ps, in a 55.6 ps window; clk spread 70.6 ps at SS), register file, scan shift through
  every chain, four-state simulation and the views read back by a top level; ``check-final-selftest``: every check
  failed on its bad input; the scratch route and the splice failed on theirs.
- ``signoff run -j 8 --record signoff/ugs.toml``: SIGNOFF PASS, 29 checks passed (antenna, rebuilt,
  levels, faults and record had nothing to judge), in 20 min, ``runs/signoff.csv`` written by it. Setup at SS
  +33.9 ps in func (``m_axis_grp_tready`` to ``u_out.set_count[15]``) and +4,576 ps in shift; hold at FF +9.9 ps in
  func and in shift (``u_corr.u_fetch.set_users[2]`` to the scan input of ``u_corr.g_lane[3].u_lane.acc_re[9]``);
  routing 5 of 5 (0 of 74,702 nets open, 0 rule violations, 0 shorts, 559,309 um of wire); the KLayout deck 0
  violations on the 68 windows it drew (30,456 markers in 18 rules that stock blocks break too, not judged); LVS,
  grid, gatesim (22 of 22), equiv and rtl passed; frozen 7 of 7 with 798 cells added, 1,176 removed, none resized
  or moved, and 4,472 nets rerouted (6.0% of 74,702); power 53.9 mW and IR drop 0.70% on VDD and 0.67% on VSS
  (estimates).
- ``signoff run -j 8 signoff/ugs.toml --release`` on commit 18c4a0f, the first to hold these figures and
  ``runs/signoff.csv``: SIGNOFF PASS, 30 checks passed, the record check among them with 20 of 20 figures equal
  to ``runs/signoff.csv``; antenna, rebuilt, levels and faults had nothing to judge. 18c4a0f is release 1.1.

Before and after
----------------

Release 1.0's figures are route-5's sign-off; release 1.1's are sign-off's on the release build above (``signoff
run -j 8 --record``, ``runs/signoff.csv``). Power and IR drop rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-5, sign-off)
     - Release 1.1 (eco-1.1 release build, sign-off)
   * - Setup at SS, func
     - +39.4 ps
     - +33.9 ps (``m_axis_grp_tready`` to ``u_out.set_count[15]``)
   * - Setup at SS, shift
     - met
     - +4,576 ps (``scan_en`` to ``u_apb.apb_pready``)
   * - Hold at FF, func and shift
     - +10.9 ps
     - +9.9 ps in both modes (to the scan input of ``u_corr.g_lane[3].u_lane.acc_re[9]``)
   * - Cells
     - 69,022 synthesized (sign-off's count), 74,990 placed logic cells
     - 68,620 synthesized (sign-off's count), 74,612 placed (1,176 removed, 798 added, none moved or resized)
   * - Cell area
     - 10,418.4 um2
     - 10,398.1 um2
   * - Nets rerouted
     - none
     - 4,472 of 74,702 signal nets (6.0%), sign-off's frozen check: 1,959 routed by the scratch route and the
       rest ripped up and rerouted by the clean-up around its violations
   * - Wire length
     - 541,705 um
     - 559,309 um (852,050 vias)
   * - DRC
     - no router marker, KLayout deck clean
     - no router marker; sign-off routing 0 rule violations, 0 shorts, 0 opens; KLayout deck 0 violations
   * - Power
     - 53.9 mW (estimate)
     - 53.9 mW (estimate)
   * - IR drop
     - 0.70% VDD, 0.67% VSS (estimates)
     - 0.70% VDD, 0.67% VSS (estimates)

Setup fell by 5.5 ps on a path of the output unit, which the patch did not change. The hand-off timing report
gave +33.16 ps on this path already on round 2's spliced layout, before any clean-up, so the loss comes with the
patch's wiring or loads and not from the clean-up (+33.87 ps after it); its cause was not traced. Hold at FF fell by 1.0 ps to +9.9 ps, 0.1 ps under the
flow's 10 ps repair margin: the repair ran on the spliced layout, where this endpoint stood at +10.1 ps, and
the clean-up after it moved the endpoint. Sign-off's bar is 0 ps with the 8 ps hold uncertainty, which both
figures include.

Pictures
--------

``runs/eco-1.1-cells.png`` shows the patched placement with the 798 new cells marked, and ``runs/units.png`` the
same placement coloured by unit (``make runs-eco-picture``, ``make runs-unit-picture``). The grouping unit
stands in two parts, along the east edge and along the south edge between the ranking and output units. Most new
cells sit in its east part, where the fit test and the group counts are, and a few stand to the south and west
beside the register block and the crossing, with the nets of the new GROUP_LIMIT registers.

Not run
-------

The in-place route of the patch itself with both clock port nets unwired (``ECO_ROUTE_METHOD=incremental``
after ``eco/unwire.tcl``), which would show whether the scratch route is still needed; DRT-1231 on route-5's own
database was not tried again. Each is a whole-die route of about 28 GB, and this machine holds one at a time.
The KLayout deck ran on 68 of the die's 340 windows, as sign-off draws them; the others were not run.

Own checks on round 2's layout
------------------------------

``make eco-check`` ran the release's own stages and checks on round 2's layout with ``BUILD_DIR=build/eco``:
fill, final database, GDS, the hand-off views, ``eco-route-selftest`` (the scratch route and the splice each
failed on its bad input, as it must), ``check-final`` (floorplan and scan: 9 chains, 8,718 flops, the 8 new
registers among them; Vt mix 0.24% SLVT; clock arrivals at the port registers; register file; scan shift through
every chain; four-state simulation; the views read back by a top level), ``check-final-selftest`` (every check
failed on its bad input) and the tree report. All passed. The views' timing excerpt of that layout (``make
BUILD_DIR=build/eco runs-timing RUN=eco-1.1``) gave func setup +33.16 ps at SS (``u_out.set_count[15]``), hold
+10.07 ps at FF in func and shift, every group met. ``runs/timing-eco-1.1.rst`` now holds the same excerpt of the
release build's layout: setup +33.87 ps at SS, hold +9.91 ps at FF in func and shift, every group met.
