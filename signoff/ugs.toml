include = "signoff/ugs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted after synthesis; in the RTL scan_in is unused and scan_out is tied to 0."

# Inputs left unread by design
[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has a writable field above bit 13, and writes to bits outside the listed fields are ignored (interface specification, register map)."

# Clock-domain and reset crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*"]
to = ["u_cdc.u_request_sync.stage1*"]
reason = "APB request, a pclk register held until acknowledged, into a two-flop ugs_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge$*"]
to = ["u_cdc.u_acknowledge_sync.stage1*"]
reason = "core acknowledge, a clk register held until the request falls, into a two-flop ugs_sync on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ready_sync.stage2*"]
to = ["u_cdc.u_core_ready_sync.stage1*"]
reason = "the APB side's synchronised copy of the core reset, a pclk register, back into a two-flop ugs_sync on clk; the core arms for a request only after it has seen that copy low"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.access_address*", "u_cdc.access_write_data*", "u_cdc.access_write$*"]
reason = "request fields load on pclk before the request rises and hold until the acknowledge; the core reads them only once the request synchroniser has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_data*", "u_cdc.response_error*"]
reason = "response loads on clk before the acknowledge rises and holds until the next request; APB reads it only once the acknowledge synchroniser has passed the acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_loader.s_axis_ch_tready*", "u_out.m_axis_grp_tvalid*"]
modes = ["func"]
reason = "the stream handshake flops clear at once on the raw core reset; on release their D is held low by the synchronised reset for two more clk cycles, so the release is never sampled as a one"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb.apb_pready*"]
modes = ["func"]
reason = "pready clears at once on the raw APB reset; on release its D is held low by the synchronised reset for two more pclk cycles, so the release is never sampled as a one"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage*", "u_core_reset_pclk.stage*"]
modes = ["func"]
reason = "raw core reset into ugs_reset_sync on clk, and on pclk for the APB side's view of the core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage*", "u_apb_reset_clk.stage*"]
modes = ["func"]
reason = "raw APB reset into ugs_reset_sync on pclk, and on clk for the core's view of the APB side"

# Ports and modes that the locked limits leave out

# Clocks and raw resets: drive only, no budget
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan ports in func: the shift budgets, with their paths false while scan_en is low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Functional ports in shift: the functional budgets, against the 10 ns shift clocks
[[timing.port]]
name = "s_axis_ch_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "m_axis_grp_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
