# Didim-UGS user-grouping scheduler: the specification's limits.
# The outline (die_area_um2) joins these at RTL freeze.

kind = "block"
kit = "asap7"

# Planned size, as a ceiling: twice the sum of the unit estimates (52,000 cells).
cells = 104000

[limits]
# Static IR drop per supply rail.
ir_drop_pct = 3

[routing]
# Signals and clocks on M1 to M7.
top_layer = "M7"

[power]
# SRAM power for IR analysis, per instance.
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_128x64 = 1.2

# Clocks: core 900 MHz, APB 100 MHz asynchronous, both at 100 MHz in scan shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Channel stream, west edge: 500 ps on both directions of the handshake.
[[timing.port]]
name = "s_axis_ch_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Group stream, east edge: 445 ps on both directions of the handshake.
[[timing.port]]
name = "m_axis_grp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# APB, south edge: 4 ns each way against pclk.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan ports in shift, south edge: 4 ns each way at 100 MHz.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: cycles between 64-user set completions in a sustained run,
# scaled to eight lanes (the target scales inversely with the lane count).
[[goal]]
figure = "set_cycles_at_8_lanes"
value = "bench_set_cycles * bench_lanes / 8"
max = 17500

# Outline, fixed at RTL freeze: 53% starting utilization of the frozen netlist
# gives a core of 160.7 x 192.2 um (aspect 1.196) and a die of 165.0 x 196.6 um,
# 32,437 um2; the bound rounds that up to the next 100 um2.
[[goal]]
figure = "die_area_um2"
max = 32500
