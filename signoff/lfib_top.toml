include = "signoff/lfib_top.limits.toml"
design = "designs/lfib_top.json"
patience = 4

[files]
synth = "build/flow/lfib_top/1_synth.v"
odb = "build/flow/lfib_top/6_final.odb"
gds = "build/flow/lfib_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfib_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfib_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "lfib_lane"
lef = "build/flow/lfib_lane/abstract/lfib_lane.lef"
gds = "build/flow/lfib_lane/6_final.gds"
lib = { slow = "build/flow/lfib_lane/abstract/lfib_lane_ss.lib", typical = "build/flow/lfib_lane/abstract/lfib_lane_tt.lib", fast = "build/flow/lfib_lane/abstract/lfib_lane_ff.lib" }
report = "build/signoff/lfib_lane/report.json"

[[macro]]
name = "lfib_update"
lef = "build/flow/lfib_update/abstract/lfib_update.lef"
gds = "build/flow/lfib_update/6_final.gds"
lib = { slow = "build/flow/lfib_update/abstract/lfib_update_ss.lib", typical = "build/flow/lfib_update/abstract/lfib_update_tt.lib", fast = "build/flow/lfib_update/abstract/lfib_update_ff.lib" }
report = "build/signoff/lfib_update/report.json"

# The raw core reset reaches only the two flops of u_core_reset_sync, which have no reset of their own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset, synchronized once by u_core_reset_sync before it reaches u_update and the broadcast stages"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# scan ports in the functional mode, which the specification's limits leave to the block
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
