# mte_part sign-off configuration
include = "signoff/mte_part.limits.toml"
design = "designs/mte_part.json"

# Release 1.4 signs off release 1.3's partition as its commit builds it
[vars]
part = "build/mte_part"

[files]
synth = "$part/synth/mte_part.v"
def = "$part/final/mte_part.def"
gds = "$part/final/mte_part.gds"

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
lib = "$part/libs/fakeram7_128x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = "$part/libs/fakeregfile_128x64.lib"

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
input_ns = [-0.005, 0.46]

[[timing.port]]
name = ["ctl_gate_en"]
input_ns = [-0.02, 0.34]

[[timing.port]]
name = ["ctl_active", "ctl_first", "ctl_last", "ctl_base*", "ctl_step*", "ctl_chan_en*", "cfg_valid", "cfg_write",
  "cfg_addr*", "cfg_wdata*", "cfg_clear", "rdo_valid", "rdo_col*", "rdo_clear"]
input_ns = [-0.005, 0.47]

[[timing.port]]
name = ["scan_in*"]
input_ns = [-0.005, 0.46]

[[timing.port]]
name = ["scan_out*"]
output_ns = [-0.04, 0.42]

# Supply feed points
# Over the partitions the top lays M7 straps of each net every 5 um, VDD at 1.25 + 5k um and
# VSS at 3.75 + 5k um from the die's origin, and joins them to each M6 supply pin that they
# cross. The points here are the crossings in u_part1 and u_part3, which stand 143.472 um from the top's
# origin, so 2.778 + 5k um (VDD) and 0.278 + 5k um (VSS) here, on every M6 pin of the
# net. In u_part0 and u_part2, at 9.984 um, the straps stand at 1.266 + 5k and 3.766 + 5k um.
[power]
# Power over the workload's steady back-to-back records
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [
  ["M6", 2.778, 3.057], ["M6", 7.778, 3.057], ["M6", 12.778, 3.057], ["M6", 17.778, 3.057], ["M6", 22.778, 3.057], ["M6", 27.778, 3.057],
  ["M6", 32.778, 3.057], ["M6", 37.778, 3.057], ["M6", 42.778, 3.057], ["M6", 47.778, 3.057], ["M6", 52.778, 3.057], ["M6", 57.778, 3.057],
  ["M6", 62.778, 3.057], ["M6", 67.778, 3.057], ["M6", 72.778, 3.057], ["M6", 77.778, 3.057], ["M6", 82.778, 3.057], ["M6", 87.778, 3.057],
  ["M6", 92.778, 3.057], ["M6", 97.778, 3.057], ["M6", 102.778, 3.057], ["M6", 107.778, 3.057], ["M6", 112.778, 3.057], ["M6", 117.778, 3.057],
  ["M6", 2.778, 8.457], ["M6", 7.778, 8.457], ["M6", 12.778, 8.457], ["M6", 17.778, 8.457], ["M6", 22.778, 8.457], ["M6", 27.778, 8.457],
  ["M6", 32.778, 8.457], ["M6", 37.778, 8.457], ["M6", 42.778, 8.457], ["M6", 47.778, 8.457], ["M6", 52.778, 8.457], ["M6", 57.778, 8.457],
  ["M6", 62.778, 8.457], ["M6", 67.778, 8.457], ["M6", 72.778, 8.457], ["M6", 77.778, 8.457], ["M6", 82.778, 8.457], ["M6", 87.778, 8.457],
  ["M6", 92.778, 8.457], ["M6", 97.778, 8.457], ["M6", 102.778, 8.457], ["M6", 107.778, 8.457], ["M6", 112.778, 8.457], ["M6", 117.778, 8.457],
  ["M6", 2.778, 13.857], ["M6", 7.778, 13.857], ["M6", 12.778, 13.857], ["M6", 17.778, 13.857], ["M6", 22.778, 13.857], ["M6", 27.778, 13.857],
  ["M6", 32.778, 13.857], ["M6", 37.778, 13.857], ["M6", 42.778, 13.857], ["M6", 47.778, 13.857], ["M6", 52.778, 13.857], ["M6", 57.778, 13.857],
  ["M6", 62.778, 13.857], ["M6", 67.778, 13.857], ["M6", 72.778, 13.857], ["M6", 77.778, 13.857], ["M6", 82.778, 13.857], ["M6", 87.778, 13.857],
  ["M6", 92.778, 13.857], ["M6", 97.778, 13.857], ["M6", 102.778, 13.857], ["M6", 107.778, 13.857], ["M6", 112.778, 13.857], ["M6", 117.778, 13.857],
  ["M6", 2.778, 19.257], ["M6", 7.778, 19.257], ["M6", 12.778, 19.257], ["M6", 17.778, 19.257], ["M6", 22.778, 19.257], ["M6", 27.778, 19.257],
  ["M6", 32.778, 19.257], ["M6", 37.778, 19.257], ["M6", 42.778, 19.257], ["M6", 47.778, 19.257], ["M6", 52.778, 19.257], ["M6", 57.778, 19.257],
  ["M6", 62.778, 19.257], ["M6", 67.778, 19.257], ["M6", 72.778, 19.257], ["M6", 77.778, 19.257], ["M6", 82.778, 19.257], ["M6", 87.778, 19.257],
  ["M6", 92.778, 19.257], ["M6", 97.778, 19.257], ["M6", 102.778, 19.257], ["M6", 107.778, 19.257], ["M6", 112.778, 19.257], ["M6", 117.778, 19.257],
  ["M6", 2.778, 24.657], ["M6", 7.778, 24.657], ["M6", 12.778, 24.657], ["M6", 17.778, 24.657], ["M6", 22.778, 24.657], ["M6", 27.778, 24.657],
  ["M6", 32.778, 24.657], ["M6", 37.778, 24.657], ["M6", 42.778, 24.657], ["M6", 47.778, 24.657], ["M6", 52.778, 24.657], ["M6", 57.778, 24.657],
  ["M6", 62.778, 24.657], ["M6", 67.778, 24.657], ["M6", 72.778, 24.657], ["M6", 77.778, 24.657], ["M6", 82.778, 24.657], ["M6", 87.778, 24.657],
  ["M6", 92.778, 24.657], ["M6", 97.778, 24.657], ["M6", 102.778, 24.657], ["M6", 107.778, 24.657], ["M6", 112.778, 24.657], ["M6", 117.778, 24.657],
  ["M6", 2.778, 30.057], ["M6", 7.778, 30.057], ["M6", 12.778, 30.057], ["M6", 17.778, 30.057], ["M6", 22.778, 30.057], ["M6", 27.778, 30.057],
  ["M6", 32.778, 30.057], ["M6", 37.778, 30.057], ["M6", 42.778, 30.057], ["M6", 47.778, 30.057], ["M6", 52.778, 30.057], ["M6", 57.778, 30.057],
  ["M6", 62.778, 30.057], ["M6", 67.778, 30.057], ["M6", 72.778, 30.057], ["M6", 77.778, 30.057], ["M6", 82.778, 30.057], ["M6", 87.778, 30.057],
  ["M6", 92.778, 30.057], ["M6", 97.778, 30.057], ["M6", 102.778, 30.057], ["M6", 107.778, 30.057], ["M6", 112.778, 30.057], ["M6", 117.778, 30.057],
  ["M6", 2.778, 35.457], ["M6", 7.778, 35.457], ["M6", 12.778, 35.457], ["M6", 17.778, 35.457], ["M6", 22.778, 35.457], ["M6", 27.778, 35.457],
  ["M6", 32.778, 35.457], ["M6", 37.778, 35.457], ["M6", 42.778, 35.457], ["M6", 47.778, 35.457], ["M6", 52.778, 35.457], ["M6", 57.778, 35.457],
  ["M6", 62.778, 35.457], ["M6", 67.778, 35.457], ["M6", 72.778, 35.457], ["M6", 77.778, 35.457], ["M6", 82.778, 35.457], ["M6", 87.778, 35.457],
  ["M6", 92.778, 35.457], ["M6", 97.778, 35.457], ["M6", 102.778, 35.457], ["M6", 107.778, 35.457], ["M6", 112.778, 35.457], ["M6", 117.778, 35.457],
  ["M6", 2.778, 40.857], ["M6", 7.778, 40.857], ["M6", 12.778, 40.857], ["M6", 17.778, 40.857], ["M6", 22.778, 40.857], ["M6", 27.778, 40.857],
  ["M6", 32.778, 40.857], ["M6", 37.778, 40.857], ["M6", 42.778, 40.857], ["M6", 47.778, 40.857], ["M6", 52.778, 40.857], ["M6", 57.778, 40.857],
  ["M6", 62.778, 40.857], ["M6", 67.778, 40.857], ["M6", 72.778, 40.857], ["M6", 77.778, 40.857], ["M6", 82.778, 40.857], ["M6", 87.778, 40.857],
  ["M6", 92.778, 40.857], ["M6", 97.778, 40.857], ["M6", 102.778, 40.857], ["M6", 107.778, 40.857], ["M6", 112.778, 40.857], ["M6", 117.778, 40.857],
  ["M6", 2.778, 46.257], ["M6", 7.778, 46.257], ["M6", 12.778, 46.257], ["M6", 17.778, 46.257], ["M6", 22.778, 46.257], ["M6", 27.778, 46.257],
  ["M6", 32.778, 46.257], ["M6", 37.778, 46.257], ["M6", 42.778, 46.257], ["M6", 47.778, 46.257], ["M6", 52.778, 46.257], ["M6", 57.778, 46.257],
  ["M6", 62.778, 46.257], ["M6", 67.778, 46.257], ["M6", 72.778, 46.257], ["M6", 77.778, 46.257], ["M6", 82.778, 46.257], ["M6", 87.778, 46.257],
  ["M6", 92.778, 46.257], ["M6", 97.778, 46.257], ["M6", 102.778, 46.257], ["M6", 107.778, 46.257], ["M6", 112.778, 46.257], ["M6", 117.778, 46.257],
  ["M6", 2.778, 51.657], ["M6", 7.778, 51.657], ["M6", 12.778, 51.657], ["M6", 17.778, 51.657], ["M6", 22.778, 51.657], ["M6", 27.778, 51.657],
  ["M6", 32.778, 51.657], ["M6", 37.778, 51.657], ["M6", 42.778, 51.657], ["M6", 47.778, 51.657], ["M6", 52.778, 51.657], ["M6", 57.778, 51.657],
  ["M6", 62.778, 51.657], ["M6", 67.778, 51.657], ["M6", 72.778, 51.657], ["M6", 77.778, 51.657], ["M6", 82.778, 51.657], ["M6", 87.778, 51.657],
  ["M6", 92.778, 51.657], ["M6", 97.778, 51.657], ["M6", 102.778, 51.657], ["M6", 107.778, 51.657], ["M6", 112.778, 51.657], ["M6", 117.778, 51.657],
  ["M6", 2.778, 57.057], ["M6", 7.778, 57.057], ["M6", 12.778, 57.057], ["M6", 17.778, 57.057], ["M6", 22.778, 57.057], ["M6", 27.778, 57.057],
  ["M6", 32.778, 57.057], ["M6", 37.778, 57.057], ["M6", 42.778, 57.057], ["M6", 47.778, 57.057], ["M6", 52.778, 57.057], ["M6", 57.778, 57.057],
  ["M6", 62.778, 57.057], ["M6", 67.778, 57.057], ["M6", 72.778, 57.057], ["M6", 77.778, 57.057], ["M6", 82.778, 57.057], ["M6", 87.778, 57.057],
  ["M6", 92.778, 57.057], ["M6", 97.778, 57.057], ["M6", 102.778, 57.057], ["M6", 107.778, 57.057], ["M6", 112.778, 57.057], ["M6", 117.778, 57.057],
  ["M6", 2.778, 62.457], ["M6", 7.778, 62.457], ["M6", 12.778, 62.457], ["M6", 17.778, 62.457], ["M6", 22.778, 62.457], ["M6", 27.778, 62.457],
  ["M6", 32.778, 62.457], ["M6", 37.778, 62.457], ["M6", 42.778, 62.457], ["M6", 47.778, 62.457], ["M6", 52.778, 62.457], ["M6", 57.778, 62.457],
  ["M6", 62.778, 62.457], ["M6", 67.778, 62.457], ["M6", 72.778, 62.457], ["M6", 77.778, 62.457], ["M6", 82.778, 62.457], ["M6", 87.778, 62.457],
  ["M6", 92.778, 62.457], ["M6", 97.778, 62.457], ["M6", 102.778, 62.457], ["M6", 107.778, 62.457], ["M6", 112.778, 62.457], ["M6", 117.778, 62.457],
  ["M6", 2.778, 67.857], ["M6", 7.778, 67.857], ["M6", 12.778, 67.857], ["M6", 17.778, 67.857], ["M6", 22.778, 67.857], ["M6", 27.778, 67.857],
  ["M6", 32.778, 67.857], ["M6", 37.778, 67.857], ["M6", 42.778, 67.857], ["M6", 47.778, 67.857], ["M6", 52.778, 67.857], ["M6", 57.778, 67.857],
  ["M6", 62.778, 67.857], ["M6", 67.778, 67.857], ["M6", 72.778, 67.857], ["M6", 77.778, 67.857], ["M6", 82.778, 67.857], ["M6", 87.778, 67.857],
  ["M6", 92.778, 67.857], ["M6", 97.778, 67.857], ["M6", 102.778, 67.857], ["M6", 107.778, 67.857], ["M6", 112.778, 67.857], ["M6", 117.778, 67.857],
  ["M6", 2.778, 73.257], ["M6", 7.778, 73.257], ["M6", 12.778, 73.257], ["M6", 17.778, 73.257], ["M6", 22.778, 73.257], ["M6", 27.778, 73.257],
  ["M6", 32.778, 73.257], ["M6", 37.778, 73.257], ["M6", 42.778, 73.257], ["M6", 47.778, 73.257], ["M6", 52.778, 73.257], ["M6", 57.778, 73.257],
  ["M6", 62.778, 73.257], ["M6", 67.778, 73.257], ["M6", 72.778, 73.257], ["M6", 77.778, 73.257], ["M6", 82.778, 73.257], ["M6", 87.778, 73.257],
  ["M6", 92.778, 73.257], ["M6", 97.778, 73.257], ["M6", 102.778, 73.257], ["M6", 107.778, 73.257], ["M6", 112.778, 73.257], ["M6", 117.778, 73.257],
  ["M6", 2.778, 78.657], ["M6", 7.778, 78.657], ["M6", 12.778, 78.657], ["M6", 17.778, 78.657], ["M6", 22.778, 78.657], ["M6", 27.778, 78.657],
  ["M6", 32.778, 78.657], ["M6", 37.778, 78.657], ["M6", 42.778, 78.657], ["M6", 47.778, 78.657], ["M6", 52.778, 78.657], ["M6", 57.778, 78.657],
  ["M6", 62.778, 78.657], ["M6", 67.778, 78.657], ["M6", 72.778, 78.657], ["M6", 77.778, 78.657], ["M6", 82.778, 78.657], ["M6", 87.778, 78.657],
  ["M6", 92.778, 78.657], ["M6", 97.778, 78.657], ["M6", 102.778, 78.657], ["M6", 107.778, 78.657], ["M6", 112.778, 78.657], ["M6", 117.778, 78.657],
]
sources.VSS = [
  ["M6", 5.278, 2.673], ["M6", 10.278, 2.673], ["M6", 15.278, 2.673], ["M6", 20.278, 2.673], ["M6", 25.278, 2.673], ["M6", 30.278, 2.673],
  ["M6", 35.278, 2.673], ["M6", 40.278, 2.673], ["M6", 45.278, 2.673], ["M6", 50.278, 2.673], ["M6", 55.278, 2.673], ["M6", 60.278, 2.673],
  ["M6", 65.278, 2.673], ["M6", 70.278, 2.673], ["M6", 75.278, 2.673], ["M6", 80.278, 2.673], ["M6", 85.278, 2.673], ["M6", 90.278, 2.673],
  ["M6", 95.278, 2.673], ["M6", 100.278, 2.673], ["M6", 105.278, 2.673], ["M6", 110.278, 2.673], ["M6", 115.278, 2.673], ["M6", 120.278, 2.673],
  ["M6", 5.278, 8.073], ["M6", 10.278, 8.073], ["M6", 15.278, 8.073], ["M6", 20.278, 8.073], ["M6", 25.278, 8.073], ["M6", 30.278, 8.073],
  ["M6", 35.278, 8.073], ["M6", 40.278, 8.073], ["M6", 45.278, 8.073], ["M6", 50.278, 8.073], ["M6", 55.278, 8.073], ["M6", 60.278, 8.073],
  ["M6", 65.278, 8.073], ["M6", 70.278, 8.073], ["M6", 75.278, 8.073], ["M6", 80.278, 8.073], ["M6", 85.278, 8.073], ["M6", 90.278, 8.073],
  ["M6", 95.278, 8.073], ["M6", 100.278, 8.073], ["M6", 105.278, 8.073], ["M6", 110.278, 8.073], ["M6", 115.278, 8.073], ["M6", 120.278, 8.073],
  ["M6", 5.278, 13.473], ["M6", 10.278, 13.473], ["M6", 15.278, 13.473], ["M6", 20.278, 13.473], ["M6", 25.278, 13.473], ["M6", 30.278, 13.473],
  ["M6", 35.278, 13.473], ["M6", 40.278, 13.473], ["M6", 45.278, 13.473], ["M6", 50.278, 13.473], ["M6", 55.278, 13.473], ["M6", 60.278, 13.473],
  ["M6", 65.278, 13.473], ["M6", 70.278, 13.473], ["M6", 75.278, 13.473], ["M6", 80.278, 13.473], ["M6", 85.278, 13.473], ["M6", 90.278, 13.473],
  ["M6", 95.278, 13.473], ["M6", 100.278, 13.473], ["M6", 105.278, 13.473], ["M6", 110.278, 13.473], ["M6", 115.278, 13.473], ["M6", 120.278, 13.473],
  ["M6", 5.278, 18.873], ["M6", 10.278, 18.873], ["M6", 15.278, 18.873], ["M6", 20.278, 18.873], ["M6", 25.278, 18.873], ["M6", 30.278, 18.873],
  ["M6", 35.278, 18.873], ["M6", 40.278, 18.873], ["M6", 45.278, 18.873], ["M6", 50.278, 18.873], ["M6", 55.278, 18.873], ["M6", 60.278, 18.873],
  ["M6", 65.278, 18.873], ["M6", 70.278, 18.873], ["M6", 75.278, 18.873], ["M6", 80.278, 18.873], ["M6", 85.278, 18.873], ["M6", 90.278, 18.873],
  ["M6", 95.278, 18.873], ["M6", 100.278, 18.873], ["M6", 105.278, 18.873], ["M6", 110.278, 18.873], ["M6", 115.278, 18.873], ["M6", 120.278, 18.873],
  ["M6", 5.278, 24.273], ["M6", 10.278, 24.273], ["M6", 15.278, 24.273], ["M6", 20.278, 24.273], ["M6", 25.278, 24.273], ["M6", 30.278, 24.273],
  ["M6", 35.278, 24.273], ["M6", 40.278, 24.273], ["M6", 45.278, 24.273], ["M6", 50.278, 24.273], ["M6", 55.278, 24.273], ["M6", 60.278, 24.273],
  ["M6", 65.278, 24.273], ["M6", 70.278, 24.273], ["M6", 75.278, 24.273], ["M6", 80.278, 24.273], ["M6", 85.278, 24.273], ["M6", 90.278, 24.273],
  ["M6", 95.278, 24.273], ["M6", 100.278, 24.273], ["M6", 105.278, 24.273], ["M6", 110.278, 24.273], ["M6", 115.278, 24.273], ["M6", 120.278, 24.273],
  ["M6", 5.278, 29.673], ["M6", 10.278, 29.673], ["M6", 15.278, 29.673], ["M6", 20.278, 29.673], ["M6", 25.278, 29.673], ["M6", 30.278, 29.673],
  ["M6", 35.278, 29.673], ["M6", 40.278, 29.673], ["M6", 45.278, 29.673], ["M6", 50.278, 29.673], ["M6", 55.278, 29.673], ["M6", 60.278, 29.673],
  ["M6", 65.278, 29.673], ["M6", 70.278, 29.673], ["M6", 75.278, 29.673], ["M6", 80.278, 29.673], ["M6", 85.278, 29.673], ["M6", 90.278, 29.673],
  ["M6", 95.278, 29.673], ["M6", 100.278, 29.673], ["M6", 105.278, 29.673], ["M6", 110.278, 29.673], ["M6", 115.278, 29.673], ["M6", 120.278, 29.673],
  ["M6", 5.278, 35.073], ["M6", 10.278, 35.073], ["M6", 15.278, 35.073], ["M6", 20.278, 35.073], ["M6", 25.278, 35.073], ["M6", 30.278, 35.073],
  ["M6", 35.278, 35.073], ["M6", 40.278, 35.073], ["M6", 45.278, 35.073], ["M6", 50.278, 35.073], ["M6", 55.278, 35.073], ["M6", 60.278, 35.073],
  ["M6", 65.278, 35.073], ["M6", 70.278, 35.073], ["M6", 75.278, 35.073], ["M6", 80.278, 35.073], ["M6", 85.278, 35.073], ["M6", 90.278, 35.073],
  ["M6", 95.278, 35.073], ["M6", 100.278, 35.073], ["M6", 105.278, 35.073], ["M6", 110.278, 35.073], ["M6", 115.278, 35.073], ["M6", 120.278, 35.073],
  ["M6", 5.278, 40.473], ["M6", 10.278, 40.473], ["M6", 15.278, 40.473], ["M6", 20.278, 40.473], ["M6", 25.278, 40.473], ["M6", 30.278, 40.473],
  ["M6", 35.278, 40.473], ["M6", 40.278, 40.473], ["M6", 45.278, 40.473], ["M6", 50.278, 40.473], ["M6", 55.278, 40.473], ["M6", 60.278, 40.473],
  ["M6", 65.278, 40.473], ["M6", 70.278, 40.473], ["M6", 75.278, 40.473], ["M6", 80.278, 40.473], ["M6", 85.278, 40.473], ["M6", 90.278, 40.473],
  ["M6", 95.278, 40.473], ["M6", 100.278, 40.473], ["M6", 105.278, 40.473], ["M6", 110.278, 40.473], ["M6", 115.278, 40.473], ["M6", 120.278, 40.473],
  ["M6", 5.278, 45.873], ["M6", 10.278, 45.873], ["M6", 15.278, 45.873], ["M6", 20.278, 45.873], ["M6", 25.278, 45.873], ["M6", 30.278, 45.873],
  ["M6", 35.278, 45.873], ["M6", 40.278, 45.873], ["M6", 45.278, 45.873], ["M6", 50.278, 45.873], ["M6", 55.278, 45.873], ["M6", 60.278, 45.873],
  ["M6", 65.278, 45.873], ["M6", 70.278, 45.873], ["M6", 75.278, 45.873], ["M6", 80.278, 45.873], ["M6", 85.278, 45.873], ["M6", 90.278, 45.873],
  ["M6", 95.278, 45.873], ["M6", 100.278, 45.873], ["M6", 105.278, 45.873], ["M6", 110.278, 45.873], ["M6", 115.278, 45.873], ["M6", 120.278, 45.873],
  ["M6", 5.278, 51.273], ["M6", 10.278, 51.273], ["M6", 15.278, 51.273], ["M6", 20.278, 51.273], ["M6", 25.278, 51.273], ["M6", 30.278, 51.273],
  ["M6", 35.278, 51.273], ["M6", 40.278, 51.273], ["M6", 45.278, 51.273], ["M6", 50.278, 51.273], ["M6", 55.278, 51.273], ["M6", 60.278, 51.273],
  ["M6", 65.278, 51.273], ["M6", 70.278, 51.273], ["M6", 75.278, 51.273], ["M6", 80.278, 51.273], ["M6", 85.278, 51.273], ["M6", 90.278, 51.273],
  ["M6", 95.278, 51.273], ["M6", 100.278, 51.273], ["M6", 105.278, 51.273], ["M6", 110.278, 51.273], ["M6", 115.278, 51.273], ["M6", 120.278, 51.273],
  ["M6", 5.278, 56.673], ["M6", 10.278, 56.673], ["M6", 15.278, 56.673], ["M6", 20.278, 56.673], ["M6", 25.278, 56.673], ["M6", 30.278, 56.673],
  ["M6", 35.278, 56.673], ["M6", 40.278, 56.673], ["M6", 45.278, 56.673], ["M6", 50.278, 56.673], ["M6", 55.278, 56.673], ["M6", 60.278, 56.673],
  ["M6", 65.278, 56.673], ["M6", 70.278, 56.673], ["M6", 75.278, 56.673], ["M6", 80.278, 56.673], ["M6", 85.278, 56.673], ["M6", 90.278, 56.673],
  ["M6", 95.278, 56.673], ["M6", 100.278, 56.673], ["M6", 105.278, 56.673], ["M6", 110.278, 56.673], ["M6", 115.278, 56.673], ["M6", 120.278, 56.673],
  ["M6", 5.278, 62.073], ["M6", 10.278, 62.073], ["M6", 15.278, 62.073], ["M6", 20.278, 62.073], ["M6", 25.278, 62.073], ["M6", 30.278, 62.073],
  ["M6", 35.278, 62.073], ["M6", 40.278, 62.073], ["M6", 45.278, 62.073], ["M6", 50.278, 62.073], ["M6", 55.278, 62.073], ["M6", 60.278, 62.073],
  ["M6", 65.278, 62.073], ["M6", 70.278, 62.073], ["M6", 75.278, 62.073], ["M6", 80.278, 62.073], ["M6", 85.278, 62.073], ["M6", 90.278, 62.073],
  ["M6", 95.278, 62.073], ["M6", 100.278, 62.073], ["M6", 105.278, 62.073], ["M6", 110.278, 62.073], ["M6", 115.278, 62.073], ["M6", 120.278, 62.073],
  ["M6", 5.278, 67.473], ["M6", 10.278, 67.473], ["M6", 15.278, 67.473], ["M6", 20.278, 67.473], ["M6", 25.278, 67.473], ["M6", 30.278, 67.473],
  ["M6", 35.278, 67.473], ["M6", 40.278, 67.473], ["M6", 45.278, 67.473], ["M6", 50.278, 67.473], ["M6", 55.278, 67.473], ["M6", 60.278, 67.473],
  ["M6", 65.278, 67.473], ["M6", 70.278, 67.473], ["M6", 75.278, 67.473], ["M6", 80.278, 67.473], ["M6", 85.278, 67.473], ["M6", 90.278, 67.473],
  ["M6", 95.278, 67.473], ["M6", 100.278, 67.473], ["M6", 105.278, 67.473], ["M6", 110.278, 67.473], ["M6", 115.278, 67.473], ["M6", 120.278, 67.473],
  ["M6", 5.278, 72.873], ["M6", 10.278, 72.873], ["M6", 15.278, 72.873], ["M6", 20.278, 72.873], ["M6", 25.278, 72.873], ["M6", 30.278, 72.873],
  ["M6", 35.278, 72.873], ["M6", 40.278, 72.873], ["M6", 45.278, 72.873], ["M6", 50.278, 72.873], ["M6", 55.278, 72.873], ["M6", 60.278, 72.873],
  ["M6", 65.278, 72.873], ["M6", 70.278, 72.873], ["M6", 75.278, 72.873], ["M6", 80.278, 72.873], ["M6", 85.278, 72.873], ["M6", 90.278, 72.873],
  ["M6", 95.278, 72.873], ["M6", 100.278, 72.873], ["M6", 105.278, 72.873], ["M6", 110.278, 72.873], ["M6", 115.278, 72.873], ["M6", 120.278, 72.873],
  ["M6", 5.278, 78.273], ["M6", 10.278, 78.273], ["M6", 15.278, 78.273], ["M6", 20.278, 78.273], ["M6", 25.278, 78.273], ["M6", 30.278, 78.273],
  ["M6", 35.278, 78.273], ["M6", 40.278, 78.273], ["M6", 45.278, 78.273], ["M6", 50.278, 78.273], ["M6", 55.278, 78.273], ["M6", 60.278, 78.273],
  ["M6", 65.278, 78.273], ["M6", 70.278, 78.273], ["M6", 75.278, 78.273], ["M6", 80.278, 78.273], ["M6", 85.278, 78.273], ["M6", 90.278, 78.273],
  ["M6", 95.278, 78.273], ["M6", 100.278, 78.273], ["M6", 105.278, 78.273], ["M6", 110.278, 78.273], ["M6", 115.278, 78.273], ["M6", 120.278, 78.273],
]
