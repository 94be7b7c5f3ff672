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

# SRAM views without their own power, which [power] macro_mw gives instead
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = "build/mte_part/libs/fakeram7_128x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = "build/mte_part/libs/fakeregfile_128x64.lib"

[[allow]]
what = "unread_input"
names = ["ctl_last"]
reason = "every column of the last cycle is complete by the column rule, so the partition commits it without the flag; the flag feeds only the assertion that no record ends with an unfinished column"

# The top's log banks, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets, rewritten from the routed top in the partition's SDC
[[timing.port]]
name = ["*"]
input_ns = [-0.005, 0.24]
output_ns = [-0.04, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 18.0

[[timing.port]]
name = ["edge_*"]
input_ns = [-0.005, 0.62]

[[timing.port]]
name = ["ctl_gate_en"]
input_ns = [-0.02, 0.34]

[[timing.port]]
name = ["ctl_active", "ctl_first", "ctl_last", "ctl_base*", "ctl_step*", "ctl_chan_en*", "cfg_valid", "cfg_write",
  "cfg_addr*", "cfg_wdata*", "cfg_clear", "rdo_valid", "rdo_col*", "rdo_clear"]
input_ns = [-0.005, 0.56]

[[timing.port]]
name = ["scan_in*"]
input_ns = [-0.005, 0.62]

[[timing.port]]
name = ["scan_out*"]
output_ns = [-0.04, 0.59]

# Supply feed points
# The top lays M7 straps of each net across every partition at a 10 um pitch and joins
# them to each M6 supply pin that they cross. VDD straps stand at 2.5 + 10k um and VSS
# straps at 7.5 + 10k um in the top. The points here are the crossings in u_part1 and
# u_part3, which stand 143.472 um from the top's origin, so 9.028 + 10k and 4.028 + 10k
# here, on every M6 pin of the net. u_part0 and u_part2 (at 9.984 um) see the straps at
# 2.516 + 10k and 7.516 + 10k, which gave a drop smaller by 0.003 points on this grid.
[power]
# Power over the workload's steady back-to-back records
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [
  ["M6", 9.028, 3.057], ["M6", 19.028, 3.057], ["M6", 29.028, 3.057], ["M6", 39.028, 3.057], ["M6", 49.028, 3.057], ["M6", 59.028, 3.057],
  ["M6", 69.028, 3.057], ["M6", 79.028, 3.057], ["M6", 89.028, 3.057], ["M6", 99.028, 3.057], ["M6", 109.028, 3.057], ["M6", 119.028, 3.057],
  ["M6", 9.028, 8.457], ["M6", 19.028, 8.457], ["M6", 29.028, 8.457], ["M6", 39.028, 8.457], ["M6", 49.028, 8.457], ["M6", 59.028, 8.457],
  ["M6", 69.028, 8.457], ["M6", 79.028, 8.457], ["M6", 89.028, 8.457], ["M6", 99.028, 8.457], ["M6", 109.028, 8.457], ["M6", 119.028, 8.457],
  ["M6", 9.028, 13.857], ["M6", 19.028, 13.857], ["M6", 29.028, 13.857], ["M6", 39.028, 13.857], ["M6", 49.028, 13.857], ["M6", 59.028, 13.857],
  ["M6", 69.028, 13.857], ["M6", 79.028, 13.857], ["M6", 89.028, 13.857], ["M6", 99.028, 13.857], ["M6", 109.028, 13.857], ["M6", 119.028, 13.857],
  ["M6", 9.028, 19.257], ["M6", 19.028, 19.257], ["M6", 29.028, 19.257], ["M6", 39.028, 19.257], ["M6", 49.028, 19.257], ["M6", 59.028, 19.257],
  ["M6", 69.028, 19.257], ["M6", 79.028, 19.257], ["M6", 89.028, 19.257], ["M6", 99.028, 19.257], ["M6", 109.028, 19.257], ["M6", 119.028, 19.257],
  ["M6", 9.028, 24.657], ["M6", 19.028, 24.657], ["M6", 29.028, 24.657], ["M6", 39.028, 24.657], ["M6", 49.028, 24.657], ["M6", 59.028, 24.657],
  ["M6", 69.028, 24.657], ["M6", 79.028, 24.657], ["M6", 89.028, 24.657], ["M6", 99.028, 24.657], ["M6", 109.028, 24.657], ["M6", 119.028, 24.657],
  ["M6", 9.028, 30.057], ["M6", 19.028, 30.057], ["M6", 29.028, 30.057], ["M6", 39.028, 30.057], ["M6", 49.028, 30.057], ["M6", 59.028, 30.057],
  ["M6", 69.028, 30.057], ["M6", 79.028, 30.057], ["M6", 89.028, 30.057], ["M6", 99.028, 30.057], ["M6", 109.028, 30.057], ["M6", 119.028, 30.057],
  ["M6", 9.028, 35.457], ["M6", 19.028, 35.457], ["M6", 29.028, 35.457], ["M6", 39.028, 35.457], ["M6", 49.028, 35.457], ["M6", 59.028, 35.457],
  ["M6", 69.028, 35.457], ["M6", 79.028, 35.457], ["M6", 89.028, 35.457], ["M6", 99.028, 35.457], ["M6", 109.028, 35.457], ["M6", 119.028, 35.457],
  ["M6", 9.028, 40.857], ["M6", 19.028, 40.857], ["M6", 29.028, 40.857], ["M6", 39.028, 40.857], ["M6", 49.028, 40.857], ["M6", 59.028, 40.857],
  ["M6", 69.028, 40.857], ["M6", 79.028, 40.857], ["M6", 89.028, 40.857], ["M6", 99.028, 40.857], ["M6", 109.028, 40.857], ["M6", 119.028, 40.857],
  ["M6", 9.028, 46.257], ["M6", 19.028, 46.257], ["M6", 29.028, 46.257], ["M6", 39.028, 46.257], ["M6", 49.028, 46.257], ["M6", 59.028, 46.257],
  ["M6", 69.028, 46.257], ["M6", 79.028, 46.257], ["M6", 89.028, 46.257], ["M6", 99.028, 46.257], ["M6", 109.028, 46.257], ["M6", 119.028, 46.257],
  ["M6", 9.028, 51.657], ["M6", 19.028, 51.657], ["M6", 29.028, 51.657], ["M6", 39.028, 51.657], ["M6", 49.028, 51.657], ["M6", 59.028, 51.657],
  ["M6", 69.028, 51.657], ["M6", 79.028, 51.657], ["M6", 89.028, 51.657], ["M6", 99.028, 51.657], ["M6", 109.028, 51.657], ["M6", 119.028, 51.657],
  ["M6", 9.028, 57.057], ["M6", 19.028, 57.057], ["M6", 29.028, 57.057], ["M6", 39.028, 57.057], ["M6", 49.028, 57.057], ["M6", 59.028, 57.057],
  ["M6", 69.028, 57.057], ["M6", 79.028, 57.057], ["M6", 89.028, 57.057], ["M6", 99.028, 57.057], ["M6", 109.028, 57.057], ["M6", 119.028, 57.057],
  ["M6", 9.028, 62.457], ["M6", 19.028, 62.457], ["M6", 29.028, 62.457], ["M6", 39.028, 62.457], ["M6", 49.028, 62.457], ["M6", 59.028, 62.457],
  ["M6", 69.028, 62.457], ["M6", 79.028, 62.457], ["M6", 89.028, 62.457], ["M6", 99.028, 62.457], ["M6", 109.028, 62.457], ["M6", 119.028, 62.457],
  ["M6", 9.028, 67.857], ["M6", 19.028, 67.857], ["M6", 29.028, 67.857], ["M6", 39.028, 67.857], ["M6", 49.028, 67.857], ["M6", 59.028, 67.857],
  ["M6", 69.028, 67.857], ["M6", 79.028, 67.857], ["M6", 89.028, 67.857], ["M6", 99.028, 67.857], ["M6", 109.028, 67.857], ["M6", 119.028, 67.857],
  ["M6", 9.028, 73.257], ["M6", 19.028, 73.257], ["M6", 29.028, 73.257], ["M6", 39.028, 73.257], ["M6", 49.028, 73.257], ["M6", 59.028, 73.257],
  ["M6", 69.028, 73.257], ["M6", 79.028, 73.257], ["M6", 89.028, 73.257], ["M6", 99.028, 73.257], ["M6", 109.028, 73.257], ["M6", 119.028, 73.257],
  ["M6", 9.028, 78.657], ["M6", 19.028, 78.657], ["M6", 29.028, 78.657], ["M6", 39.028, 78.657], ["M6", 49.028, 78.657], ["M6", 59.028, 78.657],
  ["M6", 69.028, 78.657], ["M6", 79.028, 78.657], ["M6", 89.028, 78.657], ["M6", 99.028, 78.657], ["M6", 109.028, 78.657], ["M6", 119.028, 78.657],
]
sources.VSS = [
  ["M6", 4.028, 2.673], ["M6", 14.028, 2.673], ["M6", 24.028, 2.673], ["M6", 34.028, 2.673], ["M6", 44.028, 2.673], ["M6", 54.028, 2.673],
  ["M6", 64.028, 2.673], ["M6", 74.028, 2.673], ["M6", 84.028, 2.673], ["M6", 94.028, 2.673], ["M6", 104.028, 2.673], ["M6", 114.028, 2.673],
  ["M6", 4.028, 8.073], ["M6", 14.028, 8.073], ["M6", 24.028, 8.073], ["M6", 34.028, 8.073], ["M6", 44.028, 8.073], ["M6", 54.028, 8.073],
  ["M6", 64.028, 8.073], ["M6", 74.028, 8.073], ["M6", 84.028, 8.073], ["M6", 94.028, 8.073], ["M6", 104.028, 8.073], ["M6", 114.028, 8.073],
  ["M6", 4.028, 13.473], ["M6", 14.028, 13.473], ["M6", 24.028, 13.473], ["M6", 34.028, 13.473], ["M6", 44.028, 13.473], ["M6", 54.028, 13.473],
  ["M6", 64.028, 13.473], ["M6", 74.028, 13.473], ["M6", 84.028, 13.473], ["M6", 94.028, 13.473], ["M6", 104.028, 13.473], ["M6", 114.028, 13.473],
  ["M6", 4.028, 18.873], ["M6", 14.028, 18.873], ["M6", 24.028, 18.873], ["M6", 34.028, 18.873], ["M6", 44.028, 18.873], ["M6", 54.028, 18.873],
  ["M6", 64.028, 18.873], ["M6", 74.028, 18.873], ["M6", 84.028, 18.873], ["M6", 94.028, 18.873], ["M6", 104.028, 18.873], ["M6", 114.028, 18.873],
  ["M6", 4.028, 24.273], ["M6", 14.028, 24.273], ["M6", 24.028, 24.273], ["M6", 34.028, 24.273], ["M6", 44.028, 24.273], ["M6", 54.028, 24.273],
  ["M6", 64.028, 24.273], ["M6", 74.028, 24.273], ["M6", 84.028, 24.273], ["M6", 94.028, 24.273], ["M6", 104.028, 24.273], ["M6", 114.028, 24.273],
  ["M6", 4.028, 29.673], ["M6", 14.028, 29.673], ["M6", 24.028, 29.673], ["M6", 34.028, 29.673], ["M6", 44.028, 29.673], ["M6", 54.028, 29.673],
  ["M6", 64.028, 29.673], ["M6", 74.028, 29.673], ["M6", 84.028, 29.673], ["M6", 94.028, 29.673], ["M6", 104.028, 29.673], ["M6", 114.028, 29.673],
  ["M6", 4.028, 35.073], ["M6", 14.028, 35.073], ["M6", 24.028, 35.073], ["M6", 34.028, 35.073], ["M6", 44.028, 35.073], ["M6", 54.028, 35.073],
  ["M6", 64.028, 35.073], ["M6", 74.028, 35.073], ["M6", 84.028, 35.073], ["M6", 94.028, 35.073], ["M6", 104.028, 35.073], ["M6", 114.028, 35.073],
  ["M6", 4.028, 40.473], ["M6", 14.028, 40.473], ["M6", 24.028, 40.473], ["M6", 34.028, 40.473], ["M6", 44.028, 40.473], ["M6", 54.028, 40.473],
  ["M6", 64.028, 40.473], ["M6", 74.028, 40.473], ["M6", 84.028, 40.473], ["M6", 94.028, 40.473], ["M6", 104.028, 40.473], ["M6", 114.028, 40.473],
  ["M6", 4.028, 45.873], ["M6", 14.028, 45.873], ["M6", 24.028, 45.873], ["M6", 34.028, 45.873], ["M6", 44.028, 45.873], ["M6", 54.028, 45.873],
  ["M6", 64.028, 45.873], ["M6", 74.028, 45.873], ["M6", 84.028, 45.873], ["M6", 94.028, 45.873], ["M6", 104.028, 45.873], ["M6", 114.028, 45.873],
  ["M6", 4.028, 51.273], ["M6", 14.028, 51.273], ["M6", 24.028, 51.273], ["M6", 34.028, 51.273], ["M6", 44.028, 51.273], ["M6", 54.028, 51.273],
  ["M6", 64.028, 51.273], ["M6", 74.028, 51.273], ["M6", 84.028, 51.273], ["M6", 94.028, 51.273], ["M6", 104.028, 51.273], ["M6", 114.028, 51.273],
  ["M6", 4.028, 56.673], ["M6", 14.028, 56.673], ["M6", 24.028, 56.673], ["M6", 34.028, 56.673], ["M6", 44.028, 56.673], ["M6", 54.028, 56.673],
  ["M6", 64.028, 56.673], ["M6", 74.028, 56.673], ["M6", 84.028, 56.673], ["M6", 94.028, 56.673], ["M6", 104.028, 56.673], ["M6", 114.028, 56.673],
  ["M6", 4.028, 62.073], ["M6", 14.028, 62.073], ["M6", 24.028, 62.073], ["M6", 34.028, 62.073], ["M6", 44.028, 62.073], ["M6", 54.028, 62.073],
  ["M6", 64.028, 62.073], ["M6", 74.028, 62.073], ["M6", 84.028, 62.073], ["M6", 94.028, 62.073], ["M6", 104.028, 62.073], ["M6", 114.028, 62.073],
  ["M6", 4.028, 67.473], ["M6", 14.028, 67.473], ["M6", 24.028, 67.473], ["M6", 34.028, 67.473], ["M6", 44.028, 67.473], ["M6", 54.028, 67.473],
  ["M6", 64.028, 67.473], ["M6", 74.028, 67.473], ["M6", 84.028, 67.473], ["M6", 94.028, 67.473], ["M6", 104.028, 67.473], ["M6", 114.028, 67.473],
  ["M6", 4.028, 72.873], ["M6", 14.028, 72.873], ["M6", 24.028, 72.873], ["M6", 34.028, 72.873], ["M6", 44.028, 72.873], ["M6", 54.028, 72.873],
  ["M6", 64.028, 72.873], ["M6", 74.028, 72.873], ["M6", 84.028, 72.873], ["M6", 94.028, 72.873], ["M6", 104.028, 72.873], ["M6", 114.028, 72.873],
  ["M6", 4.028, 78.273], ["M6", 14.028, 78.273], ["M6", 24.028, 78.273], ["M6", 34.028, 78.273], ["M6", 44.028, 78.273], ["M6", 54.028, 78.273],
  ["M6", 64.028, 78.273], ["M6", 74.028, 78.273], ["M6", 84.028, 78.273], ["M6", 94.028, 78.273], ["M6", 104.028, 78.273], ["M6", 114.028, 78.273],
]
