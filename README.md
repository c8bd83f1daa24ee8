# UGS user-grouping scheduler

UGS is the massive-MIMO user-grouping scheduler of a 64T64R baseband SoC, built as one flat ASAP7 hard macro,
`ugs`, for a 900 MHz core clock. In each slot it takes up to 64 users on each subband over a 64-bit AXI4-Stream,
correlates every pair of channel vectors on eight complex multiply-accumulate lanes, flags pairs that are not
close enough to orthogonal, ranks the users by their proportional-fair metric, places them into eight groups of
up to L + 1 users (L in the GROUP_LIMIT register, 15 after reset), and sends the group lists on a 32-bit
AXI4-Stream. It has about 69,000 standard cells and seven SRAM macros. The design is described in `doc/specification.rst` and its ports and registers in
`doc/interface.rst`.

<img src="runs/route-6.png" width="360" alt="Routed layout of ugs, release 1.2">

**Status: releases 1.0, 1.1 and 1.2, signed off.** Release 1.2 repairs the reset copies, the register crossing
and `STATUS[1]`, and is a new layout of that RTL, run route-6 (`runs/route-6.rst`): from an empty `build/`, the
flow to GDS and the views, `make check-final` and its self-test, and `signoff run -j 8 --record signoff/ugs.toml`
gave SIGNOFF PASS. Release 1.0 is built from commit 91a5c2c by run route-5
(`runs/route-5.rst`). From an empty `build/`, `make grt`, `make route` and `make signoff SIGNOFF_FLAGS=--record`
gave SIGNOFF PASS, with every own check of `make check-final` passing and failing on its bad input in `make
check-final-selftest`. Release 1.1 adds the GROUP_LIMIT register as a functional ECO on release 1.0's routed
layout, with every other cell held in place (SIGNOFF PASS in `signoff run -j 8 --record signoff/ugs.toml`; eco-1.1, `runs/eco-1.1.rst`).

## Targets and results

The table gives release 1.0's figures. They come from route-5 (commit 91a5c2c) unless the table names another run.
Release 1.2's figures are in its section below, and its sign-off figures match `runs/signoff.csv`. Any slack that reaches an SRAM, and the power and IR drop, rest on the typical-only SRAM
views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) at SS with OCV | sign-off: setup WNS +39.4 ps at SS, TNS 0 | route-5 (91a5c2c) |
| Hold, func and shift | 8 ps uncertainty, every corner | sign-off: met in both modes at every corner, worst +10.9 ps (FF) | route-5 |
| APB clock | 100 MHz, asynchronous | met in both modes; every crossing listed and passed | route-5 |
| Clock tree | port registers within 5% of the period of the mean arrival | port registers at most +29.9 ps (SS) and +20.7 ps (FF) from the mean (window 55.6), clk spread 70.4 ps at SS | route-5, `make check-final` |
| Clock slew | 60 ps at TT on every register clock pin | worst 32.2 ps of 8,722 pins (route-4: 104.29 ps on one pin) | route-5 |
| Throughput | 64-user set within 17,500 cycles | `set_cycles` 16,914 on the bench workload, about 17,140 in the worst case (2% margin) | bench-1, route-5 sign-off, budget-1 |
| Lane count | 6 to 10 lanes, cycles scaling as 17,500 x 8 / LANES | 6 to 8 built, 9 and 10 not built (the register file cannot feed them). Worst-case `set_cycles` about 25,440 at 6 lanes against 23,333 and about 21,290 at 7 against 20,000, both missed | budget-1, lanes-1 |
| Size | 104,000 cells at most (planned 52,000) | 69,022 synthesized (sign-off's count), 74,990 placed logic cells, cell area 10,418 um2 | route-5 |
| Outline | aspect at most 1.2, 53% starting utilization, die at most 32,500 um2 | core 160.7 x 192.2 um (aspect 1.196, 52.97%), die 165.0 x 196.6 um (32,437.1 um2) | route-5 |
| Keep-out | 20 x 20 um at the northeast corner, nothing below M5 | no cells, no M1-M4 wiring or grid; the abstract leaves it open on M1-M4 for the chip's thermal monitor | route-5, `make check-final` |
| Layers | signals on M1 to M7 | M2 to M7 | route-5 |
| Routing | no DRC marker | no router marker, KLayout deck clean, 541,705 um of wire | route-5 |
| Vt mix | SLVT at most 28% of cells | 0.24% | route-5, `scripts/check_vt.py` |
| Register file | flops and muxes in one region | 1,578.0 um2 (limit 1,827.1); worst read port +209.6 ps at SS, +616.3 ps at FF | route-5, `make check-final` |
| Power | reported | 53.9 mW on the bench workload at 900 MHz (estimate: SRAM power from their Liberty only) | route-5 |
| IR drop | 3% per rail, static | 0.70% VDD, 0.67% VSS (estimate, same SRAM power) | route-5 |
| LVS, antennas, grid, IR | clean | pass (the kit has no antenna rules; the SRAMs are black boxes) | route-5 |
| Coverage | 90% of lines and branches | 99.66% lines, 99.41% branches | route-5 sign-off (bench-1) |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | route-5 sign-off (bench-1) |

## Release 1.2

Release 1.2 repairs three faults of release 1.1's RTL, each shown by a test that fails on release 1.1's RTL
(`runs/crossing-1.rst`):

- An APB reset while a `CORR_DATA` read waited on the correlation memory could hang the APB port until a second
  APB reset. The core now arms on a low request in any state and drops the acknowledge of an access that an APB
  reset overtook.
- Each domain's copy of the other domain's reset, cleared at once by the raw reset, was read as data by flops of
  the other domain, which near an edge could take it on different sides of that edge. Each copy now passes a
  two-flop synchronizer, and after a core reset the core waits until it has seen the APB side's copy low.
- `STATUS` read 0 in bits 1 to 3 for one cycle at the end of a correlation, and in bits 0 to 3 for one cycle at
  its start. Bit 1 now covers a correlation from its launch until its slot is correlated.

The repair is carried into the layout by a new run of the flow (route-6), not by an ECO, so the whole design is
placed and routed again. Release 1.1's ECO scripts stay in `eco/` and run at commit 18c4a0f.

**Release 1.2 is signed off.** On route-6's layout, `signoff run -j 8 --record signoff/ugs.toml` gave SIGNOFF
PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge), and
`runs/signoff.csv` is recorded from that run. `make check-final` and `make check-final-selftest` passed on the same
layout. Release 1.2 is commit aa38efe: `signoff run -j 8 signoff/ugs.toml --release` on it gave SIGNOFF PASS with
29 checks passed, the record of `runs/signoff.csv` among them (20 of 20 figures equal), and frozen, antenna,
rebuilt, levels and faults had nothing to judge. The commits after aa38efe change only the documents and the run
records. Setup, hold and cells are sign-off's; power and IR drop rest on the typical-only SRAM views and are
estimates.

| Figure | Release 1.1 (eco-1.1) | Release 1.2 (route-6) |
|---|---|---|
| Setup at SS, func | +33.9 ps | +67.2 ps |
| Hold at FF, func and shift | +9.9 ps in both modes | +0.2 ps in both modes (an input port path, `s_axis_ch_tdata[40]`) |
| Cells | 68,620 synthesized, 74,612 placed | 68,651 synthesized; placed, 74,537 logic cells and 3,967 taps, no fill (a new layout; the placed counts of releases 1.0 and 1.1 were not recounted this way) |
| Cell area | 10,398.1 um2 | 10,391.6 um2 |
| Wire length | 559,309 um | 541,481 um |
| DRC | no router marker, 0 rule violations, 0 shorts, 0 opens; KLayout deck clean | no router marker, 0 rule violations, 0 shorts, 0 opens; KLayout deck clean |
| Power | 53.9 mW (estimate) | 54.0 mW (estimate) |
| IR drop | 0.70% VDD, 0.67% VSS (estimates) | 0.88% VDD, 0.61% VSS (estimates) |
| Bench | 11 runs; 99.66% lines, 99.41% branches; mutants 28 of 30 and 17 of 20 | 12 runs; 99.83% lines, 99.61% branches; mutants 28 of 30 and 17 of 20 |
| `set_cycles` | 16,914 | 16,914 |

Closed in this release:

- The three RTL repairs above, with their tests: `+test=resets` (108 APB resets in a waiting `CORR_DATA` read),
  the new `+test=status` (a `STATUS` read in every clk cycle across the start and end of a correlation) and
  `tests/reset_split/run.sh` (each reset with the first flop that samples the other domain's copy one edge late,
  and its self-test on release 1.1's RTL), each failing on release 1.1's RTL (crossing-1).
- Constraints and sign-off configuration: the new synchronizer from the APB side's copy back into `clk` is bounded
  like the request (1,111 ps in `func`, 10 ns in `shift`) and listed as a crossing. The copies' own synchronizers
  sample a flop of their own clock, and STA does not time through the clear, so they need no exception.
- The flow's ECO stage routes in place with the `clk` and `pclk` port nets unwired first. route-6's ECO repaired
  one slew violation on the extracted layout and routed it in place with no router marker (55 minutes on 8 threads, peak 27.9 GB).
- `make eco` no longer runs release 1.1's ECO chain (the Makefile no longer includes `eco/eco.mk`).
- The documents: reset copies, the crossing and `STATUS[1]` as the RTL does them, the lane range, the worst-case
  interval (budget-1) and the other corrections of the specification and interface.
- CI: `.ci/run` from a clean clone, as root with an empty HOME, passed its 11 checks on commit 43216b6 (16
  minutes) and on the release commit aa38efe (33 minutes, run alongside the release sign-off), the reset split test
  and its self-test among them.

Open in this release:

- The integration guide's physical tables (pins, clock arrivals, port slacks, scan, IR drop) are still release
  1.0's (route-5). Release 1.2's views are built by `make views`, but their figures were not copied into the guide.
- Hold at FF is +0.2 ps in both modes, on the input port path from `s_axis_ch_tdata[40]` to
  `u_loader.beat_data[40]`, which meets sign-off's bar (0 ps after the 8 ps hold uncertainty) with almost nothing to
  spare. On the extracted layout before the ECO's route, hold at FF was +9.9 ps and setup at SS +29.8 ps. The ECO's
  in-place route, which routed the `clk` and `pclk` port nets again from their ports, moved both (setup to +67.2 ps).
  The loader's port registers now see `clk` up to +31.4 ps after the mean arrival at FF and +40.0 ps at SS (route-5:
  +20.7 and +29.9 ps, `make check-final`), and the input budget's minimum delay of 0 ps counts from that mean, which
  accounts for the thin margin. Why the port registers' arrivals spread further was not traced. A hold repair on the final layout would cost another in-place route
  of about an hour, which this release did not take.
- The router's in-place fault stands in `signoff/pending` (`tool:`). With both clock port nets unwired, route-6's
  in-place ECO route ended with no marker. The in-place route of a routed layout with nothing changed, which stopped
  with DRT-1231 on route-5's layout, was tried again on route-6's by `make route-again` (4 threads), and stopped
  unfinished after 29 minutes, with no router message yet after the guides were read, to land this release. It is
  not decided.

## Release 1.1

Release 1.1 adds the GROUP_LIMIT register (0x01C, reset 15): a group holds at most L + 1 users, with L latched
when a set starts grouping. At the reset value the group lists and cycle counts are release 1.0's. The change
is made as an ECO on release 1.0's final layout (`make eco-signoff`, `runs/eco-1.1.rst`), so every other cell
keeps its place, and every net that the ECO did not route keeps its wiring.

**Release 1.1 is signed off.** On the release build below, `signoff run -j 8 --record signoff/ugs.toml`
gave SIGNOFF PASS with `[frozen]` in it (29 checks passed; antenna, rebuilt, levels, faults and record had
nothing to judge). Release 1.1 is commit 18c4a0f: `signoff run -j 8 signoff/ugs.toml --release` on it gave
SIGNOFF PASS with 30 checks passed, the record of `runs/signoff.csv` among them (20 of 20 figures equal), and
antenna, rebuilt, levels and faults had nothing to judge. The commits after 18c4a0f change only the documents.

Its figures come from the release build of eco-1.1: from an empty `build/` on a new machine, with commit
f511069's scripts, `make eco-start`, `make eco-gds`, `make eco-check` and `signoff run -j 8 --record
signoff/ugs.toml` (`runs/eco-1.1.rst`, section "Release build from an empty build"). Setup and hold are
sign-off's; power and IR drop rest on the typical-only SRAM views and are estimates.

| Figure | Release 1.0 (route-5) | Release 1.1 (eco-1.1) |
|---|---|---|
| Setup at SS, func | +39.4 ps | +33.9 ps |
| Hold at FF, func and shift | +10.9 ps | +9.9 ps in both modes |
| Cells | 69,022 synthesized, 74,990 placed | 68,620 synthesized, 74,612 placed (1,176 removed, 798 added, none moved or resized) |
| Cell area | 10,418.4 um2 | 10,398.1 um2 |
| Nets rerouted | none | 4,472 of 74,702 (6.0%) |
| Wire length | 541,705 um | 559,309 um |
| DRC | clean | no router marker, 0 rule violations, 0 shorts, 0 opens; KLayout deck clean |
| Power | 53.9 mW (estimate) | 53.9 mW (estimate) |
| IR drop | 0.70% VDD, 0.67% VSS (estimates) | 0.70% VDD, 0.67% VSS (estimates) |

Closed in this release:

- The RTL change, reviewed against the specification first (design review rows C1 and G1 to G7), and the
  specification, interface and integration notes for release 1.1.
- Model and bench: random sets at L = 0, 1, 7 and 15, the register and its resets, and writes swept across the
  start of grouping. Coverage 99.66% of lines and 99.41% of branches, mutants 28 of 30 and 17 of 20,
  set_cycles 16,914 as in release 1.0 (sign-off's bench, coverage and mutants checks, eco-1.1). Twelve mutants
  of the new lines were all caught (`tests/limit_mutants/run.sh`).
- The start: release 1.0 rebuilt from commit 78182db, with a DEF whose sha256 equals the released one
  (`bf8ffdad...`), on two machines. The GDS differs only in its date records.
- The patch: 57 endpoints changed and 8 registers added. 798 cells were added and 1,176 removed, 353 start nets
  were reused, and every unchanged cell was locked while the new ones were legalized (3.6 um at most).
  Equivalence proves the final netlist against the new synthesis.
- The detailed route: the patch's nets routed in a scratch session with every other wire held as fixed special
  wiring, spliced back by name, then a clean-up in place with both clock port nets unwired, in which the router
  judges every rule between all nets (eco-1.1, attempts 1 to 3 and the clean-up in `runs/eco-1.1.rst`).
- Repair of both modes at SS and FF on the extracted layout (`make eco-repair`): nothing to repair in the
  release build.
- Own checks on the ECO's layout (`make eco-check`): fill, GDS, views, every check of `make check-final` and
  its self-tests, the scratch route's and splice's self-tests.
- CI: `.ci/run` from a clean clone, as root with an empty HOME, passed its 9 checks on commit f511069 (26 min)
  and on the release commit 18c4a0f (21 min).
- Pictures: `runs/eco-1.1-routed.png` (the routed layout, the ECO's cells and nets marked),
  `runs/eco-1.1-cells.png` and `runs/units.png` (the patched placement, coloured by unit).

Open in this release:

- The router's clock port fault. Routed in place, `detailed_route` loses a clock port's connection when it
  rips up a wire that reaches the off-grid port pin (DRT-0206 on `pclk`; an open `clk` port in a clean-up with
  `pclk` alone unwired). The ECO works round it by unwiring both clock port nets before the clean-up, so that
  the router routes them from the port. The in-place route of the patch itself with both unwired
  (`ECO_ROUTE_METHOD=incremental`) was not run again, and DRT-1231 on route-5's own database was not tried
  again. This stands in `signoff/pending` as a router fault (`tool:`).
- The ECO's route costs a whole-die detailed route (the clean-up, about 70 minutes on 8 threads), and 4,472 nets
  (6.0%) were rerouted, 2,513 of them by the clean-up around its violations, not by the patch. A metal-only
  change is impossible without spare cells (below).
- Hold at FF ended at +9.9 ps, 0.1 ps under the flow's 10 ps repair margin, because the repair runs before the
  clean-up (`ECO_CLEANUP_AT=repair`); sign-off's bar (0 ps after the 8 ps hold uncertainty) is met. Setup fell
  5.5 ps, to +33.9 ps, on an output-unit path that the patch did not change; it stood at +33.2 ps already on the
  spliced layout before the clean-up, and its cause was not traced.
- The three findings of release 1.0's review stand (What is open, below): no spare cells, the four delay buffers
  at the `clk` root, and the hold buffers on scan paths.

## Release 1.0

Release 1.0 is commit 78182db. It takes its layout, views and figures from route-5, built from commit 91a5c2c,
and the commits after 91a5c2c change no flow script, constraint or RTL, only the run records, the pending list
and the documents. `signoff run signoff/ugs.toml --release` on 78182db, on route-5's layout, gave SIGNOFF PASS
with 29 checks passed, the record of `runs/signoff.csv` among them (frozen, antenna, rebuilt, levels and faults
had nothing to judge).

Closed in this release:

- Sign-off: SIGNOFF PASS in `make signoff`, in both modes at SS, TT and FF, inside the frozen outline (route-5).
  28 checks passed, the record check wrote `runs/signoff.csv`, and frozen, antenna, rebuilt, levels and faults
  had nothing to judge.
- Shift-mode timing is repaired in the flow, and shift hold is met in sign-off (shift-1, route-4, route-5).
- Synthesis is reproducible: the netlist's sha256 (`e6602e3f...c98e344`) was the same in eight builds, in route-4
  and in route-5 on a new machine, and the placement and the tree before its repair gave the same figures.
- The one clock pin over the slew limit in route-4 was a register hung on a tree branch. The flow now moves such
  registers to a leaf, or buffers them, after the tree (route-5).
- The hand-off views are built by `make views` and read back by `make check-final` (route-5).

Open in this release:

- The ECO's incremental detailed route. The router cannot start again from its own routed database, so an ECO
  that changes the layout reroutes every net on the kept guides (about 90 minutes). route-5 needed no ECO. This
  stands in `signoff/pending` as a router fault (`tool:`).

## RTL freeze

The RTL of release 1.0 was frozen at commit d4b06bf, the RTL that every run from place-4 to route-5 was built
from. Scan, the clock tree, routing and the closure work called for no RTL change.

Release 1.1 changes the RTL after the freeze for one reason, a change request for a configurable group size: the
GROUP_LIMIT register (0x01C) and the fit test that uses it (commit 4c457dc, `rtl/ugs_regs.sv`,
`rtl/ugs_group.sv` and `rtl/ugs.sv`). The change was reviewed against the specification before the RTL was
written, and the design review table lists the change (row C1) and each finding (rows G1 to G7). It is carried
into the layout as an ECO (`runs/eco-1.1.rst`).

Release 1.2 changes the RTL for three faults, each shown by a failing test (`runs/crossing-1.rst`): the reset
copies and the register crossing (`rtl/ugs.sv`, `rtl/ugs_cdc.sv`) and `STATUS[1]` (`rtl/ugs_seq.sv`), commit
75d7e1f. It is carried into a new layout (`runs/route-6.rst`). A later RTL change needs a reason from a report, a
review, a failing test or a change request, and is recorded in `runs/`.

## Closure

| Class | Before | After | Runs |
|---|---|---|---|
| Shift-mode timing in the flow | not timed; -47.0 ps at SS in sign-off (route-3) | timed and repaired after the tree and at global route; shift hold met in sign-off at every corner, worst +10.9 ps | shift-1, shift-2, route-4, route-5 |
| Incremental ECO route | DRT-1231 on an untouched SDFHx1 pin in every run | in place: DRT-1231 with nothing changed (route-5), DRT-0206 on `pclk` with release 1.1's patch (eco-1.1). In a scratch session with every other wire held, the patch routes with no router marker in about 15 minutes a pass, but the sign-off routing check found corner-spacing violations against the held wiring (161, then 86 and 70 after releasing the held nets it names). A clean-up in place on the spliced layout, with both clock port nets unwired first (the router loses a clock port's connection when it rips up a wire that reaches the off-grid port pin), ends with no marker and passes sign-off's routing check; it adds a whole-die route of about 80 minutes. The flow's own ECO stage now routes in place the same way: route-6's slew repair routed with no marker in 55 minutes | eco-4, route-4, route-5, eco-1.1, route-6 |
| Reproducible synthesis | a different netlist on every build | one sha256 in eight builds, route-4 and route-5 (new machine); placement repeats (+85.65 ps) | synth-repro, route-4, route-5 |
| Clock tree structure | 2,689 hold buffers at the tree | 820 with chains ordered by leaf (825 in route-5), setup +48.0 ps against +44.3; stray registers moved off branch nets | tree-1, route-4, route-5 |
| Sign-off | SIGNOFF FAIL: shift hold (route-3), one clock pin slew at TT (route-4) | SIGNOFF PASS, `signoff/pending` holding only the router's `tool:` row (route-5) | route-3, route-4, route-5 |

## What is open

- The layout has no spare cells, so a metal-only ECO is impossible. Every change needs new base layers, as release
  1.1's patch of 798 cells did (eco-1.1). Spare cells would have to be placed after global placement of a new
  layout, with their inputs tied.
- Four BUFx12 delay buffers (`delaybuf_31_clk` to `delaybuf_34_clk`) stand between the `clk` port and the root
  of the ungated register tree, so every register's clock arrival includes four BUFx12 delays at the root (the
  latency at the port registers was not measured again for this note). The tree builder inserted them when it balanced the latency of `clk` (CTS-0033, 35 delay buffers in
  all, `4_cts.log`): the gated branches pass an ICG and a subtree of their own below it, and the builder
  delays the shallower register tree to match them at its root rather than lowering the gated branches.
  Building the gated subtrees with less insertion, or hanging the ICGs higher in the tree, was not tried. A chip
  top must budget this latency (it is in the Liberty views).
- Of 5,178 hold buffers in release 1.0, 4,368 drive a scan input pin. The 20 ps hold margin at global route
  (4,303 buffers, 2.5% of cell area) went mostly into scan paths, while the 12 ps loss from global route to the
  extracted layout that called for it was on a func path. A margin for func alone, with shift held to its own
  smaller margin, was not tried.
- Sign-off of release 1.0 ran once from a clean build (route-5). Its detailed route does repeat: release 1.0
  rebuilt from commit 78182db on two machines gave the released DEF both times (eco-1.1), and release 1.1's
  scratch route gave a byte-identical spliced database in three runs on two machines.
- Global route repairs hold to 20 ps, which took 4,303 buffers, most of them on scan paths, and 2.5% of cell
  area. A smaller margin that still clears the extracted layout was not searched for.
- Power and IR drop rest on SRAM power from their Liberty views and the limits' per-instance figures.
- The hand-off views are read back by a small test top level only (`make check-final`), not by a chip top.
- The required 6 to 10 lanes are not met. Lanes 9 and 10 are not built (the register file cannot feed them), and at
  6 and 7 lanes the worst-case `set_cycles` (about 25,440 and 21,290) misses 23,333 and 20,000, although every
  functional test passes there (`make lanes`, runs/lanes-1.rst). Gate-level simulation, coverage and mutants ran at
  8 lanes only.

No locked limit was found to misstate the requirements.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off, configured in
`signoff/ugs.toml`), OpenROAD with its Python, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
0.30 (GDS), the z3 solver (its command, for release 1.1's ECO plan), git (release 1.1's ECO rebuilds release 1.0
from its commit, and the reset split self-test reads release 1.1's RTL from its commit), and Python 3 with NumPy. The ASAP7 views are read in place from the OpenROAD flow scripts' platform
(`$FLOW_HOME/platforms/asap7`); no kit file is copied here. `build/` holds every result and is never committed.

### Building each release

| Release | How to build it | Sign-off |
|---|---|---|
| 1.0 | Check out commit 78182db (for example `git worktree add ../ugs-1.0 78182db`), then run `make grt`, `make route` and `make signoff SIGNOFF_FLAGS=--record` there. | SIGNOFF PASS, route-5 |
| 1.1 | Commit 18c4a0f: `make eco-signoff`. It rebuilds release 1.0 in `build/release-1.0` from commit 78182db (`make eco-start`, about 2.5 hours), checks its DEF against `eco/release-1.0.sha256`, then runs the ECO stages below (about 1 h 40 min to GDS), the own checks on the ECO's layout and `signoff run signoff/ugs.toml` (about 20 minutes). | SIGNOFF PASS, eco-1.1 (`--release` on 18c4a0f) |
| 1.2 | Commit aa38efe (or a later one that changes no flow script, constraint or RTL): `make grt`, `make route`, then `make signoff SIGNOFF_FLAGS=--record`, from an empty `build/` (about 4 hours on 8 threads, the ECO stage's in-place route included). | SIGNOFF PASS, route-6 (`--release` on aa38efe) |

The ECO of release 1.1 is one chain of make targets in `eco/eco.mk`, each saving its database in
`build/eco/results`. They run at commit 18c4a0f. Release 1.2 is a new layout, so later commits keep the ECO's
scripts in `eco/` but no longer include `eco/eco.mk` in the Makefile, and CI does not run them.

| Target | Stage |
|---|---|
| `make eco-start` | release 1.0's final database, rebuilt from its commit and checked by the DEF's sha256 |
| `make eco-synth` | the new RTL through the release's own synthesis script (`1_synth.v`, the netlist that equivalence compares against) |
| `make eco-plan` | `eco/plan.py`: the endpoints whose function changed, their cones, the start nets reused and the dead gates (`eco_plan.txt`) |
| `make eco-patch` | `eco/patch.tcl`: fill removed, the plan applied inside an incremental global route, new cells legalized with every other cell locked (`eco_1_patch.odb`) |
| `make eco-route` | detailed route of the touched nets in a scratch session with every other wire held as fixed special wiring, spliced back by name (`eco/scratch_route.py`, `eco/splice.py`); held nets named by the router's markers or listed in `eco/release-1.1.nets` are released and routed too (`eco_2_route.odb`). `ECO_ROUTE_METHOD=incremental` routes in place instead, which stops with DRT-0206 here |
| `make eco-repair` | extraction, setup, slew and hold repair in func and hold repair in shift, each on the extracted layout, the repairs routed in the scratch session, then the clean-up in place: `detailed_route` on the whole database with `pclk` and `clk` unwired first (`eco/unwire.tcl`, `flow/scripts/eco_route.tcl`), so that the router judges every rule between all nets (`eco_3_repair.odb`). `ECO_CLEANUP_AT=route` cleans up after the patch's route instead, and again after a repair that routed nets |
| `make eco-gds`, `make eco-views`, `make eco-check` | fill, final database, GDS, hand-off views in `build/eco/views`, and the own checks, by the release's own stages with `BUILD_DIR=build/eco` |
| `make eco-route-selftest` | the scratch route and the splice, each run on a bad input that it must fail (part of `make eco-check`) |
| `eco/release_from_routing.py` | the held nets of a sign-off routing report, for `eco/release-1.1.nets` (a generated file) |
| `python3 eco/frozen_except.py --plan build/eco/results/plan.json` | rewrites the `[frozen]` exceptions in `signoff/ugs.toml` from the plan (the list there is generated) |

### Tests

| Command | Result |
|---|---|
| `make synth floorplan pdn place cts grt` | the flow to global route, each stage redone only when its inputs' content changes |
| `make route eco fill final gds` | detailed route, the ECO on the extracted routed layout (kept as routed when its repair changes nothing), fill, final database and GDS |
| `make views` | GDS, abstract LEF, SPEF, both netlists, Liberty at SS and FF, a standalone SDC and a timing report for each mode and corner, in `build/flow/views` |
| `make tree-report` | the clock tree at SS and FF: levels, gates, latency and skew by sink group, scan neighbours on one leaf |
| `make runs-timing RUN=name` | the short timing excerpt of the views for `runs/` |
| `make check-final` | own checks on the final layout: floorplan and scan, Vt mix, clock arrivals at the port registers, register file, scan shift through every chain, four-state simulation, hand-off views read back by a top level |
| `make check-final-selftest` | each of those checks run on a bad input, which it must fail |
| `make signoff` | the flow to GDS and the views, both own-check targets, then `signoff run signoff/ugs.toml` (`SIGNOFF_FLAGS=--record` records its figures) |
| `make check-floorplan` | utilization, keep-out, macros, pin edges, layers and scan chains of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make lint` | Verilator lint at LANES 6, 7 and 8 |
| `make lanes`, `make lanes-selftest` | the bench at LANES 6 and 7, which fails today on the scaled cycle targets (runs/lanes-1.rst) |
| `tests/xcheck/run.sh` | four-state simulation in Icarus: no control output unknown after reset |
| `tests/reset_split/run.sh` | each reset asserted with the first flop that samples the other domain's copy one edge late, then a transfer that must complete normally; `--selftest` runs it on release 1.1's RTL, where it must fail |
| `tests/budget/run.sh` | the worst-case set interval at 6, 7 and 8 lanes (alike sets against staircase sets) |
| `tests/limit_mutants/run.sh` | twelve mutants of the GROUP_LIMIT lines, each of which the bench must catch (and `--selftest`) |
| `make route-again` | detailed route in place on the routed layout with nothing changed (the router's in-place ECO fault) |
| `python3 model/ugs_model.py --selftest` | the reference model's own checks |

On 8 threads, synthesis took 2 minutes, placement 17, the tree with its shift session 4, global route with its
shift session 23 (most of it in hold repair to 20 ps), and detailed routing 79 minutes with a peak of 27.1 GB
(route-5). The ECO took 4 minutes when it had nothing to repair. GDS and views took 12 minutes, the own checks
with their self-tests and the tree report about 25, and the sign-off run 20. An ECO that changes the layout adds
a full reroute of about 90 minutes (route-4), or, routed in a scratch session as release 1.1's ECO is, about 15
minutes a pass and the clean-up in place, about 70 minutes (eco-1.1).

Icarus cannot compile two lines of the RTL (`ugs_conf_mem.sv` and `ugs_group.sv`), so `tests/xcheck/run.sh`
rewrites them in a build copy into forms with the same logic. The four-state check therefore runs on that copy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `ugs` |
| `tb/` | the self-checking bench (`ugs_tb`) and the SRAM simulation models |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated test cases with their generator, the four-state check, the bench at 6 and 7 lanes and the top level for the view check |
| `flow/` | the flow's stage scripts from synthesis to GDS and the hand-off views, constraints by mode, settings |
| `scripts/` | the own checks (floorplan and scan, Vt mix, clocks, register file, scan shift, hand-off views) and the CI script |
| `eco/` | the release 1.1 ECO: make targets, the plan and patch scripts, the frozen exceptions' generator, release 1.0's DEF checksum |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
