include = "signoff/dbf.limits.toml"
design = "design.json"

[files]
synth = "build/dbf/synth/dbf.v"
def = "build/dbf/final/dbf.def"
gds = "build/dbf/final/dbf.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first placement"

# POWER
[power]
mode = "func"
macro_mw.fakeram7_256x256 = 1.21

# PORT BUDGETS SET BY THE PROJECT
# Scan ports carry no functional data, so in func and bist they get the
# output budget of the core interfaces. In shift the tester owns every
# port at 10 ns and takes 40% of the period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
