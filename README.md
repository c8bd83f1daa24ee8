# UGS user-grouping scheduler

UGS is the massive-MIMO user-grouping scheduler of a 64T64R baseband SoC, built as one flat ASAP7 hard macro,
`ugs`, for a 900 MHz core clock. In each slot it takes up to 64 users on each subband over a 64-bit AXI4-Stream,
correlates every pair of channel vectors on eight complex multiply-accumulate lanes, flags pairs that are not
close enough to orthogonal, ranks the users by their proportional-fair metric, places them into eight groups of
up to 16 users, and sends the group lists on a 32-bit AXI4-Stream. It has about 70,000 standard cells and seven
SRAM macros. The design is described in `doc/specification.rst` and its ports and registers in
`doc/interface.rst`.

<img src="runs/route.png" width="360" alt="Routed layout of ugs">

**Status: not signed off.** route-4 (commit b8f2b88, `runs/route-4.rst`) ran from a fresh clone to GDS and
a full sign-off run, which ended SIGNOFF FAIL with 25 checks passed. Every timing check passed in both modes at
every corner, and the shift hold of route-3 is closed. One clock pin misses the clock slew limit at TT (104.29 ps
against 60) after the ECO's full reroute, and the pending row for the closed shift miss still stood during the
run (it is now removed). The RTL is frozen.

## Targets and results

Figures come from the runs named in `runs/`, on the RTL and flow of the commit given there. Any slack that
reaches an SRAM, and the power and IR drop, rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) at SS with OCV | sign-off: setup WNS +40.9 ps at SS, TNS 0 | route-4 (b8f2b88) |
| Hold, func and shift | 8 ps uncertainty, every corner | sign-off: met in both modes at every corner, worst +1.5 ps | route-4 |
| APB clock | 100 MHz, asynchronous | met; every crossing listed and passed | route-3 |
| Clock tree | port registers within 5% of the period of the mean arrival | port registers at most +37.1 ps (SS) and +32.9 ps (FF) from the mean (limit 55.6), clk spread 71.3 ps at SS | route-4, `make check-final` |
| Throughput | 64-user set within 17,500 cycles | `set_cycles` 16,914 (`set_latency` 18,340) | bench-1 |
| Size | 104,000 cells at most (planned 52,000) | 69,022 synthesized (sign-off's count), 74,740 placed cells, cell area 9,987.7 um2 | route-4 |
| Outline | aspect at most 1.2, 53% starting utilization, die at most 32,500 um2 | core 160.7 x 192.2 um (aspect 1.196), die 165.0 x 196.6 um (32,437.1 um2) | route-3, route-4 |
| Keep-out | 20 x 20 um at the northeast corner, nothing below M5 | no cells, no M1-M4 wiring or grid; the abstract leaves it open on M1-M4 for the chip's thermal monitor | route-3, `make check-final` |
| Layers | signals on M1 to M7 | M2 to M7 | route-3, route-4 |
| Routing | no DRC marker | no router marker, KLayout deck clean, 539,200 um of wire | route-4 |
| Vt mix | SLVT at most 28% of cells | 0.25% | route-4, `scripts/check_vt.py` |
| Register file | flops and muxes in one region | 1,578.0 um2 (limit 1,827.1); worst read port +223.6 ps at SS, +630.8 ps at FF | route-4, `make check-final` |
| Power | reported | 53.8 mW on the bench workload at 900 MHz (estimate: SRAM power from their Liberty only) | route-4 |
| IR drop | 3% per rail, static | 0.78% VDD, 0.67% VSS (estimate, same SRAM power) | route-2 |
| LVS, antennas, grid, IR | clean | pass (the kit has no antenna rules; the SRAMs are black boxes) | route-4 |
| Clock slew | 60 ps at TT | one clock pin at 104.29 ps (open) | route-4 |
| Coverage | 90% of lines and branches | 99.66% lines, 99.41% branches | bench-1, route-2 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | bench-1 |

## RTL freeze

The RTL is frozen at commit d4b06bf, the RTL that every run since place-4 was built from. Scan, the clock
tree, routing and the closure work called for no RTL change. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded in `runs/`.

## Closure

| Class | Before | After | Runs |
|---|---|---|---|
| Shift-mode timing in the flow | not timed; -47.0 ps at SS in sign-off (route-3) | timed and repaired after the tree and at global route; shift hold met in sign-off at every corner | shift-1, shift-2, route-4 |
| Incremental ECO route | DRT-1231 on an untouched SDFHx1 pin in every run | DRT-1231 gone once the router's split wire ends on pins are unwired; the route then stopped with DRT-0206 on route-3's and route-4's data (open), and the full reroute ran | eco-4, route-4 |
| Reproducible synthesis | a different netlist on every build | one sha256 in eight builds and in route-4; placement byte-identical in two copies | synth-repro, route-4 |
| Clock tree structure | 2,689 hold buffers at the tree | 820 with chains ordered by leaf (845 in route-4), setup +48.0 ps against +44.3 | tree-1, route-4 |
| Sign-off | SIGNOFF FAIL: stale rows, shift hold (route-3) | SIGNOFF FAIL: stale shift row (removed), one clock pin slew at TT (route-4) | route-3, route-4 |

## What is open

- One clock pin, `u_loader.beat_metric[1]$_DFFE_PP_/CLK`, has 104.29 ps of slew at TT (limit 60) after the ECO's
  full reroute (route-4). It is not diagnosed yet and stands in `signoff/pending`.
- `make check-final` passed on route-4. Its self-test and the tree report had not finished when it was recorded,
  and release 1.0 is not cut (`signoff run --release` not run).
- The ECO's incremental detailed route: with the split wire ends unwired it ran past DRT-1231 on route-3's
  data and then stopped with DRT-0206 (`checkConnectivity error`, no net named), again on route-4's, and about 1,500 markers appear in
  its first iterations although the first route ended with none (eco-4). This is listed in `signoff/pending` as a
  router fault (`tool:`), and the full reroute on the kept guides stays as the fallback.
- The ECO repairs func alone. Shift is reported on the extracted layout ahead of it.
- `make signoff` was not run twice in one piece, so the repeat of the routed and signed-off figures is not shown.
  Synthesis and placement repeat byte for byte (synth-repro, route-4).
- Power and IR drop rest on SRAM power from their Liberty views and the limits' per-instance figures.
- The hand-off views are read back by a small test top level only (`make check-final`), not by a chip top.
- At LANES 6 and 7 every functional test passes, but the cycle targets are missed as the cycle budget predicts
  (`make lanes` fails, runs/lanes-1.rst). Gate-level simulation, coverage and mutants ran at 8 lanes only.

No locked limit was found to misstate the requirements.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off, configured in
`signoff/ugs.toml`), OpenROAD with its Python, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
0.30 (GDS), and Python 3 with NumPy. The ASAP7 views are read in place from the OpenROAD flow scripts' platform
(`$FLOW_HOME/platforms/asap7`); no kit file is copied here. `build/` holds every result and is never committed.

The test command is `make ci`. It runs the reference model's self-test, lint at LANES 6, 7 and 8, the four-state
check and its self-test, `signoff run signoff/ugs.toml --only lock,design,bench,coverage,mutants`, the flow
through placement, the floorplan and scan check (`make check-floorplan`) and its self-test, and the early
sign-off run on the placed database (`make early`). It ends with a line of passed and failed checks.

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
| `python3 model/ugs_model.py --selftest` | the reference model's own checks |

On 8 threads, synthesis took 2 minutes, placement 21, the tree and global route with their shift sessions 3
and 5, and detailed routing 86 minutes with a peak of 27.2 GB (route-4). In route-3 the ECO's failed incremental
route took about 40 minutes and its full route 73, GDS and views a few minutes, and the sign-off run 16 minutes.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
