include = "signoff/lfib_update.limits.toml"
design = "designs/lfib_update.json"

[files]
synth = "build/flow/lfib_update/1_synth.v"
odb = "build/flow/lfib_update/6_final.odb"
gds = "build/flow/lfib_update/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfib_update.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfib_update_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# port budgets, derived in the specification's floorplan section
[[timing.port]]
name = ["ahb_sel", "ahb_addr*", "ahb_trans*", "ahb_write", "ahb_size*", "ahb_burst*", "ahb_prot*", "ahb_wdata*", "ahb_ready", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.03]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ahb_readyout", "ahb_resp", "ahb_rdata*"]
modes = ["func"]
output_ns = [0.0, 1.03]
load_ff = 3.0

[[timing.port]]
name = ["ahb_sel", "ahb_addr*", "ahb_trans*", "ahb_write", "ahb_size*", "ahb_burst*", "ahb_prot*", "ahb_wdata*", "ahb_ready", "hresetn", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.03]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ahb_readyout", "ahb_resp", "ahb_rdata*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.03]
load_ff = 3.0

[[timing.port]]
name = ["rst_n"]
input_ns = [0.02, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bc_credit*"]
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bc_valid", "bc_table*", "bc_addr*", "bc_data*"]
# minimum revised once from the flat timing of run r15 (record f01)
output_ns = [-0.035, 0.2]
load_ff = 2.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.53]
load_ff = 3.0

[[timing.port]]
name = ["scan_en", "hclk"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "every beat is taken as a single transfer, so HBURST and HPROT are ignored, and HTRANS[1] alone tells a transfer from IDLE or BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_port.request", "u_command_port.fabric_reset_hclk_n"]
reason = "the request and the registered fabric reset state enter clk each through its own lfib_sync (u_request_sync, u_fabric_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_port.acknowledge", "u_command_port.core_side_ready"]
reason = "the acknowledge and the core side's ready state enter hclk each through its own lfib_sync (u_acknowledge_sync, u_ready_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_command_port.command_address", "u_command_port.command_write", "u_command_port.command_wdata"]
reason = "the command payload is loaded only when a request starts and held while it is up; the clk side takes it only once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_command_port.answer_rdata", "u_command_port.answer_error"]
reason = "the response payload is loaded only while the acknowledge is low and held until it drops; the hclk side reads it only with the acknowledge through u_acknowledge_sync"

# power at TT on the workload: release 1.1 took 56.0 mW, of which the SRAM gates were estimated to save 23.5 mW
# (record p01); the goal keeps 1.5 mW for the gates and their buffers
[[goal]]
figure = "power_mw"
max = 34.0

# A stuck bit on the write data into a shadow bank is corrected by SEC-DED on every read, so mostly only the corrected
# count shows it. The testbench sees one such bit, bit 18 of shadow bank 0, through the vectors' scrub window; this
# bench stores every codeword bit of every shadow bank as 1 and as 0, scrubs and requires the counts to stay 0. It
# also plants a single error in the shadow at every codeword bit of each table, which a read must correct and a scrub
# pass count, and checks the broadcast fences while scrub steps and writes contend.
[[extra_bench]]
top = "lfib_shadow_tb"
files = [
  "rtl/lfib_crc_hash.sv",
  "rtl/lfib_member_index.sv",
  "rtl/lfib_range_check.sv",
  "rtl/lfib_write_buffer.sv",
  "rtl/lfib_table_clear.sv",
  "rtl/lfib_lane.sv",
  "rtl/lfib_header_stage.sv",
  "rtl/lfib_broadcast_stage.sv",
  "rtl/lfib_top.sv",
  "tb/models/fakeram7_256x32.sv",
  "tb/models/fakeram_256x64.sv",
  "tb/models/fakeram7_256x34.sv",
  "tb/models/ICGx1_ASAP7_75t_R.sv",
  "tests/shadow/lfib_shadow_tb.sv",
]
plusargs = [""]
