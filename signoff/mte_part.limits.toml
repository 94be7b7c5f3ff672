# mte_part: the channel-checking partition, four instances in mte_top.
# Figures come from the Sanfordite-MTE specification (targets at SS, 0.63 V, 100 C, with OCV).
kind = "block"
kit = "asap7"

# Planned size, corrected after the first synthesis: the specification's
# first estimate was 22,000 cells, and the full function synthesized to
# about 12,000 at the largest columns-per-cycle setting. The figure is twice the
# corrected size, because synthesis settings alone move the count by half.
cells = 24000

[limits]
# 3% static drop per rail at 1.25 times full-load power, shared between
# levels: 0.5% here and 2.5% at the top. signoff measures at the workload's
# own power, and static drop scales with current, so the bar is 0.5 / 1.25.
ir_drop_pct = 0.4

[routing]
# Partitions route on M1 to M6; M7 to M9 belong to the top.
top_layer = "M6"
top_supply_layer = "M6"

[timing]

# Functional clock, 1.125 GHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Power and drop at the slow corner, where the specification sets every target.
# SRAM power when active, per instance, as the specification gives it.
[power]
corner = "SS"
macro_mw = { fakeram7_128x64 = 1.0, fakeregfile_128x64 = 1.5 }

# Outline fixed at RTL freeze: a 3:2 partition sized at 53% starting
# utilization, 123.498 x 83.700 um.
[[goal]]
figure = "die_area_um2"
max = 10340
