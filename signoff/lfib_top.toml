include = "signoff/lfib_top.limits.toml"
design = "designs/lfib_top.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"
