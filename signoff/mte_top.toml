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

# The hardened partition, with views taken from its database
[[macro]]
name = "mte_part"
lef = "build/mte_top/partition/mte_part.lef"
lib = { slow = "build/mte_top/partition/mte_part_slow.lib", typical = "build/mte_top/partition/mte_part_typical.lib", fast = "build/mte_top/partition/mte_part_fast.lib" }

# Scan ports: a tenth of the cycle outside in func, four tenths in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks and resets, driven like the other ports
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# The functional budgets again in shift
[[timing.port]]
name = ["edge_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["trig_*"]
modes = ["shift"]
output_ns = [0.0, 0.400]
load_ff = 10.0

[[timing.port]]
name = ["rdo_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
