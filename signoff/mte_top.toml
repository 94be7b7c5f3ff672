# mte_top sign-off configuration
# Release 1.4 is release 1.3's routed top, rebuilt from its commit, with the fail-seen change
# made on its spare cells in metal and vias alone.
include = ["signoff/mte_top.limits.toml", "signoff/mte_top_shared.toml"]
design = "designs/mte_top.json"
patience = 2

[vars]
base = "build/base/src/build"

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
lib = "$base/mte_top/libs/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The hardened partition of release 1.3, with the views that the base top was built with
[[macro]]
name = "mte_part"
lef = "$base/mte_top/partition/mte_part.lef"
gds = "$base/mte_part/final/mte_part.gds"
lib = { slow = "$base/mte_top/partition/mte_part_slow.lib", typical = "$base/mte_top/partition/mte_part_typical.lib", fast = "$base/mte_top/partition/mte_part_fast.lib" }

# The routed release 1.3 top that the change starts from
# Cells, fill, ports, pins and outline stay, and so do the wires and vias of every layer from
# V3 up: the change routes on M1 to M3 with V1 and V2 alone.
[frozen]
start = "$base/mte_top/final/mte_top.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Event log and clock gate runs, with the gate checks bound in
# The checks bind into the log SRAM model and the clock gate cell, which the design check does
# not allow in the design's own bench, so they run here, under coverage and mutants.
[[extra_bench]]
top = "mte_gate_tb"
files = ["tests/bench/mte_gate_checks.sv", "tests/bench/mte_gate_tb.sv"]
plusargs = ["+test=idle +seed=3", "+test=first_cycle +seed=1", "+test=log_resets +seed=2"]

# Cases that the move to 1.25 GHz must keep, with probes on the accumulator banks and root gates
# The probes bind into the accumulator SRAM model and the clock gate cell, so these runs stand
# beside the gate checks rather than in the design's own bench.
[[extra_bench]]
top = "mte_timing_tb"
files = ["tb/mte_model.sv", "tests/bench/mte_timing_probes.sv", "tests/bench/mte_timing_tb.sv"]
plusargs = ["+test=forward +seed=1", "+test=saturate +seed=2", "+test=gate_open +seed=3", "+test=readout_toggle +seed=4",
  "+test=trigger +seed=5"]
