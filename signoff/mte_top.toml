# mte_top sign-off configuration
include = "signoff/mte_top.limits.toml"
design = "designs/mte_top.json"

[files]
synth = "build/mte_top/synth/mte_top.v"
def = "build/mte_top/final/mte_top.def"
gds = "build/mte_top/final/mte_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
