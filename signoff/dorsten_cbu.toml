include = "signoff/dorsten_cbu.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/dorsten_cbu/synth.v"
def = "build/dorsten_cbu/final.def"
gds = "build/dorsten_cbu/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dorsten_cbu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorsten_cbu.sdc"]

# Macros with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"
