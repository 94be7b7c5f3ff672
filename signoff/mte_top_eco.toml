# mte_top sign-off configuration of the release 1.1 ECO
include = ["signoff/mte_top.limits.toml", "signoff/mte_top_shared.toml"]
name = "mte_top_eco"
design = "designs/mte_top_eco.json"
patience = 2

[files]
synth = "build/eco/synth/mte_top.v"
def = "build/eco/final/mte_top.def"
gds = "build/eco/final/mte_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mte_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_top.sdc"]

# Log SRAM view without its own power, which [power] macro_mw gives instead
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = "build/base/src/build/mte_top/libs/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The hardened partition of release 1.0, with the views that the base top was built with
[[macro]]
name = "mte_part"
lef = "build/base/src/build/mte_top/partition/mte_part.lef"
gds = "build/base/src/build/mte_part/final/mte_part.gds"
lib = { slow = "build/base/src/build/mte_top/partition/mte_part_slow.lib", typical = "build/base/src/build/mte_top/partition/mte_part_typical.lib", fast = "build/base/src/build/mte_top/partition/mte_part_fast.lib" }

# The routed release 1.0 top that the ECO starts from
# The new registers hang on existing leaf nets of the settings and decode clock gates, so
# the tree's sinks differ by them alone; its cells and places stay.
[frozen]
start = "build/base/src/build/mte_top/final/mte_top.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.trig_enable*", "u_regs.selected[18]*"]
reason = "TRIG_EN adds 16 enable registers on the settings gate's leaves and one select register on the decode gate's clock"

# Cells the ECO may add and move
[[goal]]
figure = "cells_moved"
max = 0
