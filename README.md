# UGS user-grouping scheduler

UGS is the massive-MIMO user-grouping scheduler of a 64T64R baseband SoC, built as one flat ASAP7 hard macro,
`ugs`, for a 900 MHz core clock. In each slot it takes up to 64 users on each subband over a 64-bit AXI4-Stream,
correlates every pair of channel vectors on eight complex multiply-accumulate lanes, flags pairs that are not
close enough to orthogonal, ranks the users by their proportional-fair metric, places them into eight groups of
up to 16 users, and sends the group lists on a 32-bit AXI4-Stream. It has about 70,000 standard cells and seven
SRAM macros. The design is described in `doc/specification.rst` and its ports and registers in
`doc/interface.rst`.

<img src="runs/route.png" width="360" alt="Routed layout of ugs">

**Status: routed to GDS, sign-off OPEN.** The flow runs from RTL to GDS and the hand-off views at 1,111 ps.
The full sign-off run on the routed layout passes every check except three, which are listed under What is open
and in `signoff/pending`. The RTL is frozen.

## Targets and results

Figures come from the runs named in `runs/`, on the RTL and flow of the commit given there. Any slack that
reaches an SRAM, and the power and IR drop, rest on the typical-only SRAM views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900 MHz (1,111 ps) at SS with OCV | setup WNS +57.0 ps at SS in sign-off (func), TNS 0; +345 ps at FF | route-2 |
| Hold | 8 ps uncertainty, every corner | func: +13.7 ps SS, +9.1 ps TT, +4.1 ps FF. shift: -273.4 ps at SS on `scan_en` to the SE pins (open) | route-2 |
| APB clock | 100 MHz, asynchronous | met; every crossing listed and passed | route-2 |
| Clock tree | port registers within 5% of the period of the mean arrival | clk insertion 336.9 to 397.9 ps at SS (mean 367.3), port registers at most +30.3 ps from the mean (limit 55.6), clock-pin slew 32.8 ps at TT | route-2, `make check-final` |
| Throughput | 64-user set within 17,500 cycles | `set_cycles` 16,914 (`set_latency` 18,340) | bench-1 |
| Size | 104,000 cells at most (planned 52,000) | 69,022 synthesized, 72,320 placed cells in the final layout | route-2 |
| Outline | aspect at most 1.2, 53% starting utilization | core 160.7 x 192.2 um (aspect 1.196), die 165.0 x 196.6 um, 52.97% at floorplan, 57.2% final | route-2 |
| Keep-out | 20 x 20 um at the northeast corner, nothing below M5 | no cells, no M1-M4 wiring or grid, M1-M4 obstructions | route-2, `make check-final` |
| Layers | signals on M1 to M7 | M2 to M7, 535,310 um of wire, 830,040 vias | route-2 |
| Routing | no DRC marker | 2 router markers at the abutted east SRAMs (open); KLayout deck clean | route-2 |
| Vt mix | SLVT at most 28% of cells | 0.25% | route-2, `scripts/check_vt.py` |
| Register file | flops and muxes in one region | 9,254 cells, 1,578.0 um2 (limit 1,827.1); worst read port +227.8 ps at SS | route-2, `make check-final` |
| Power | reported | 53.6 mW on the bench workload at 900 MHz (estimate: SRAM power from their Liberty only) | route-2 |
| IR drop | 3% per rail, static | 0.78% VDD, 0.67% VSS (estimate, same SRAM power) | route-2 |
| LVS, antennas, grid | clean | pass (the kit has no antenna rules; the SRAMs are black boxes) | route-2 |
| Coverage | 90% of lines and branches | 99.66% lines, 99.41% branches | bench-1, route-2 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | bench-1 |

## RTL freeze

The RTL is frozen at commit d4b06bf, the RTL that every run since place-4 was built from. Scan, the clock
tree, routing and the full sign-off run called for no RTL change. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/`.

## What is open

The last full sign-off run, `signoff run signoff/ugs.toml` on route-2 (commit 75727e2, recorded in
`runs/signoff.csv`), is OPEN: every check passes except the three rows of `signoff/pending`.

- Routing: two M4 spacing markers where the SRAMs of the east column abut, because the lowest output pin of each
  upper SRAM lies 48 nm above its edge.
- Shift-mode hold: `scan_en` reaches the SE pins of the `clk` registers up to 273 ps too early at SS. The flow
  times the `func` mode alone, where `scan_en` is held at 0.
- Slew: 19 to 51 SE pins on the `scan_en` tree are at up to 346.5 ps against 320 ps.

The `eco` stage (`make eco`) addresses all three. It opens the column by one supply pitch, puts eight delay cells
at the `scan_en` port and repairs the slews on the extracted layout. Its detailed route stopped twice with DRT-1231 on the
same three scan pins of flops that it had not touched (eco-1 and eco-2 in `runs/route.rst`), so the flow fills the
detailed route directly until the ECO routes clean (`FILL_INPUT`).

Other weaknesses:

- Synthesis does not give the same netlist on every fresh build of one commit, which moved placed setup slack by
  about 20 ps (place-4 and place-4b).
- Power and IR drop rest on SRAM power from their Liberty views and the limits' per-instance figures.
- The tree stage adds 2,994 hold buffers. In cts-5, 2,766 of 3,124 sat on scan paths.
- `make signoff` has not been run in one piece from a clean checkout. route-2 was built by the same make targets
  in this build folder across restarts, with unchanged stage inputs between them.
- The hand-off Liberty, LEF and SPEF have not been read back by a top level.
- LANES 6 and 7 are only elaborated and linted, never simulated.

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
| `make views` | abstract LEF, SPEF, Liberty at SS and FF, netlists and SDC in `build/flow/views` |
| `make check-final` | own checks on the final layout: floorplan and scan, Vt mix, clock arrivals at the port registers, register file, scan shift through every chain, four-state simulation, hand-off views read back by a top level |
| `make check-final-selftest` | each of those checks run on a bad input, which it must fail |
| `make signoff` | the flow to GDS and the views, both own-check targets, then `signoff run signoff/ugs.toml` (`SIGNOFF_FLAGS=--record` records its figures) |
| `make check-floorplan` | utilization, keep-out, macros, pin edges, layers and scan chains of the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make lint` | Verilator lint at LANES 6, 7 and 8 |
| `make lanes`, `make lanes-selftest` | the bench at LANES 6 and 7, which fails today on the scaled cycle targets (runs/lanes-1.rst) |
| `tests/xcheck/run.sh` | four-state simulation in Icarus: no control output unknown after reset |
| `python3 model/ugs_model.py --selftest` | the reference model's own checks |

On 8 threads, placement took about 15 minutes, the tree and global route about 3 minutes each, detailed
routing 83 minutes (27 GB), GDS and views a few minutes, and the sign-off run 22 minutes (runs/route.rst).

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
