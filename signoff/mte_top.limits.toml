# mte_top: the Sanfordite-MTE top level, with four mte_part partitions.
# Figures come from the Sanfordite-MTE specification (targets at SS, 0.63 V, 100 C, with OCV).
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, corrected after the first synthesis:
# the specification's first estimate was 14,000 cells, and the full function
# synthesized to about 12,000. The figure is twice the corrected size,
# because synthesis settings alone move the count by half.
cells = 24000

[limits]
# 3% static drop per rail at 1.25 times full-load power, shared between
# levels: 2.5% here and 0.5% in each partition. signoff measures at the
# workload's own power, and static drop scales with current, so the bar is 2.5 / 1.25.
ir_drop_pct = 2.0

[routing]
# Top signals on M1 to M7; M8 and M9 carry power.
top_layer = "M7"
top_supply_layer = "M9"

[timing]

# Functional clocks: 1.125 GHz, and the APB clock at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Edge stream and record start, west side.
[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"

# Per-channel fail flags to the trigger block, north side.
[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 10.0

# Raster readout stream, east side. The specification gives the stream
# 445 ps; its ready input is held to the same budget.
[[timing.port]]
name = ["rdo_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB, north side, on pclk.
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Power and drop at the slow corner, where the specification sets every target.
# SRAM power when active, per instance, as the specification gives it.
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.4 }

# Record time at the fastest timebase: 1,024 columns, 256 cycles at four
# columns a cycle. Columns per cycle may be set from 2 to 4, with record time
# scaling inversely, so the product is bounded; 1,026 allows the ceiling of
# 1,024 / 3 at three columns a cycle.
[[goal]]
figure = "bench_columns_per_cycle"
min = 2
max = 4

[[goal]]
figure = "record_columns"
value = "bench_record_cycles * bench_columns_per_cycle"
max = 1026

# Fail-flag latency from the edge-stream pins to the trigger port, worst run.
[[goal]]
figure = "bench_max_fail_latency_cycles"
max = 12

# Die outline fixed at RTL freeze: four partitions at 53% starting
# utilization, channels of at most 10 um and the spine band between the
# partition rows, 276.960 x 235.434 um.
[[goal]]
figure = "die_area_um2"
max = 65210
