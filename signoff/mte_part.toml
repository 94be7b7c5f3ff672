# mte_part sign-off configuration
include = "signoff/mte_part.limits.toml"
design = "designs/mte_part.json"

[files]
synth = "build/mte_part/synth/mte_part.v"
def = "build/mte_part/final/mte_part.def"
gds = "build/mte_part/final/mte_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_part.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The top's log banks, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets, derived from the top's floorplan in the partition's SDC
[[timing.port]]
name = ["*"]
input_ns = [-0.005, 0.17]
output_ns = [-0.04, 0.135]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 18.0

[[timing.port]]
name = ["edge_*"]
input_ns = [-0.005, 0.25]
