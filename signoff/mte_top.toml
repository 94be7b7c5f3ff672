# mte_top sign-off configuration
include = ["signoff/mte_top.limits.toml", "signoff/mte_top_shared.toml"]
design = "designs/mte_top.json"
patience = 2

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

# Log SRAM view without its own power, which [power] macro_mw gives instead
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = "build/mte_top/libs/fakeram_256x64.lib"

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
gds = "build/mte_part/final/mte_part.gds"
lib = { slow = "build/mte_top/partition/mte_part_slow.lib", typical = "build/mte_top/partition/mte_part_typical.lib", fast = "build/mte_top/partition/mte_part_fast.lib" }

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
