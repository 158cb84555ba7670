include = "signoff/lfib_lane.limits.toml"
design = "designs/lfib_lane.json"

[files]
synth = "build/flow/lfib_lane/1_synth.v"
odb = "build/flow/lfib_lane/6_final.odb"
gds = "build/flow/lfib_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfib_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfib_lane_shift.sdc"]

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
name = ["req_valid", "req_fec*", "req_key*", "req_tag*"]
modes = ["func"]
# minimum revised once from the flat timing of run r15 (record f01)
input_ns = [-0.015, 0.43]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["req_ready", "res_*"]
modes = ["func"]
output_ns = [0.0, 0.53]
load_ff = 3.0

[[timing.port]]
name = ["rst_n", "bc_valid", "bc_table*", "bc_addr*", "bc_data*"]
input_ns = [0.02, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bc_credit"]
# minimum revised once from record f01
output_ns = [-0.015, 0.2]
load_ff = 2.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
# minimum revised once from record f01
input_ns = [-0.005, 0.53]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.53]
load_ff = 3.0

[[timing.port]]
name = ["req_valid", "req_fec*", "req_key*", "req_tag*"]
modes = ["shift"]
# minimum revised once from record f01
input_ns = [-0.015, 3.03]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
# minimum revised once from record f01
input_ns = [-0.005, 3.03]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["req_ready", "res_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.03]
load_ff = 3.0

[[timing.port]]
name = ["scan_en"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# power at TT on the workload: release 1.1 took 58.5 mW, of which the SRAM gates were estimated to save 21.1 mW
# (record p01); the goal keeps 2.4 mW for the gates and their buffers
[[goal]]
figure = "power_mw"
max = 40.0
