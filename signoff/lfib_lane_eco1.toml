# ECO 1 of the lane: the implicit null label is never pushed (Kowloon-LFIB ECO 1, section Change)
# The lane's own settings are those of signoff/lfib_lane.toml, with the patched sources and the ECO build.
include = "signoff/lfib_lane.limits.toml"
name = "lfib_lane-eco1"
design = "designs/lfib_lane_eco1.json"

[files]
synth = "build/eco1/flow/lfib_lane/1_synth.v"
odb = "build/eco1/flow/lfib_lane/6_final.odb"
gds = "build/eco1/flow/lfib_lane/6_final.gds"

[frozen]
start = "build/flow/lfib_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed lane of release 1.0: new gates go into free sites, and no released cell, pin or clock tree cell moves"

# the ECO's own figures: the seven gates of the compare and the select, no cell of the start moved, and no net
# rerouted but the seven new ones, push_r7's output and the twenty tunnel_label_r7 outputs that the compare reads
[[goal]]
figure = "cells_added"
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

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
