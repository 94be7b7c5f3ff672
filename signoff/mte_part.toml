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

# Supply feed points
# The top lays M7 straps of each net across every partition at a 10 um pitch and joins
# them to each M6 supply pin that they cross. These are the crossings in u_part0, which
# stands 9.984 um from the top's origin: VDD straps at 2.5 + 10k um and VSS straps at
# 7.5 + 10k um in the top, so 2.516 + 10k and 7.516 + 10k here, on every M6 pin of the net.
# u_part1 and u_part3 see the straps at another phase (9.028 + 10k and 4.028 + 10k), which
# gave a smaller drop on this layout (0.31% against 0.38%), so u_part0's points stand.
# Power over the workload's steady back-to-back records
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [
  ["M6", 2.516, 3.057], ["M6", 12.516, 3.057], ["M6", 22.516, 3.057], ["M6", 32.516, 3.057], ["M6", 42.516, 3.057], ["M6", 52.516, 3.057],
  ["M6", 62.516, 3.057], ["M6", 72.516, 3.057], ["M6", 82.516, 3.057], ["M6", 92.516, 3.057], ["M6", 102.516, 3.057], ["M6", 112.516, 3.057],
  ["M6", 2.516, 8.457], ["M6", 12.516, 8.457], ["M6", 22.516, 8.457], ["M6", 32.516, 8.457], ["M6", 42.516, 8.457], ["M6", 52.516, 8.457],
  ["M6", 62.516, 8.457], ["M6", 72.516, 8.457], ["M6", 82.516, 8.457], ["M6", 92.516, 8.457], ["M6", 102.516, 8.457], ["M6", 112.516, 8.457],
  ["M6", 2.516, 13.857], ["M6", 12.516, 13.857], ["M6", 22.516, 13.857], ["M6", 32.516, 13.857], ["M6", 42.516, 13.857], ["M6", 52.516, 13.857],
  ["M6", 62.516, 13.857], ["M6", 72.516, 13.857], ["M6", 82.516, 13.857], ["M6", 92.516, 13.857], ["M6", 102.516, 13.857], ["M6", 112.516, 13.857],
  ["M6", 2.516, 19.257], ["M6", 12.516, 19.257], ["M6", 22.516, 19.257], ["M6", 32.516, 19.257], ["M6", 42.516, 19.257], ["M6", 52.516, 19.257],
  ["M6", 62.516, 19.257], ["M6", 72.516, 19.257], ["M6", 82.516, 19.257], ["M6", 92.516, 19.257], ["M6", 102.516, 19.257], ["M6", 112.516, 19.257],
  ["M6", 2.516, 24.657], ["M6", 12.516, 24.657], ["M6", 22.516, 24.657], ["M6", 32.516, 24.657], ["M6", 42.516, 24.657], ["M6", 52.516, 24.657],
  ["M6", 62.516, 24.657], ["M6", 72.516, 24.657], ["M6", 82.516, 24.657], ["M6", 92.516, 24.657], ["M6", 102.516, 24.657], ["M6", 112.516, 24.657],
  ["M6", 2.516, 30.057], ["M6", 12.516, 30.057], ["M6", 22.516, 30.057], ["M6", 32.516, 30.057], ["M6", 42.516, 30.057], ["M6", 52.516, 30.057],
  ["M6", 62.516, 30.057], ["M6", 72.516, 30.057], ["M6", 82.516, 30.057], ["M6", 92.516, 30.057], ["M6", 102.516, 30.057], ["M6", 112.516, 30.057],
  ["M6", 2.516, 35.457], ["M6", 12.516, 35.457], ["M6", 22.516, 35.457], ["M6", 32.516, 35.457], ["M6", 42.516, 35.457], ["M6", 52.516, 35.457],
  ["M6", 62.516, 35.457], ["M6", 72.516, 35.457], ["M6", 82.516, 35.457], ["M6", 92.516, 35.457], ["M6", 102.516, 35.457], ["M6", 112.516, 35.457],
  ["M6", 2.516, 40.857], ["M6", 12.516, 40.857], ["M6", 22.516, 40.857], ["M6", 32.516, 40.857], ["M6", 42.516, 40.857], ["M6", 52.516, 40.857],
  ["M6", 62.516, 40.857], ["M6", 72.516, 40.857], ["M6", 82.516, 40.857], ["M6", 92.516, 40.857], ["M6", 102.516, 40.857], ["M6", 112.516, 40.857],
  ["M6", 2.516, 46.257], ["M6", 12.516, 46.257], ["M6", 22.516, 46.257], ["M6", 32.516, 46.257], ["M6", 42.516, 46.257], ["M6", 52.516, 46.257],
  ["M6", 62.516, 46.257], ["M6", 72.516, 46.257], ["M6", 82.516, 46.257], ["M6", 92.516, 46.257], ["M6", 102.516, 46.257], ["M6", 112.516, 46.257],
  ["M6", 2.516, 51.657], ["M6", 12.516, 51.657], ["M6", 22.516, 51.657], ["M6", 32.516, 51.657], ["M6", 42.516, 51.657], ["M6", 52.516, 51.657],
  ["M6", 62.516, 51.657], ["M6", 72.516, 51.657], ["M6", 82.516, 51.657], ["M6", 92.516, 51.657], ["M6", 102.516, 51.657], ["M6", 112.516, 51.657],
  ["M6", 2.516, 57.057], ["M6", 12.516, 57.057], ["M6", 22.516, 57.057], ["M6", 32.516, 57.057], ["M6", 42.516, 57.057], ["M6", 52.516, 57.057],
  ["M6", 62.516, 57.057], ["M6", 72.516, 57.057], ["M6", 82.516, 57.057], ["M6", 92.516, 57.057], ["M6", 102.516, 57.057], ["M6", 112.516, 57.057],
  ["M6", 2.516, 62.457], ["M6", 12.516, 62.457], ["M6", 22.516, 62.457], ["M6", 32.516, 62.457], ["M6", 42.516, 62.457], ["M6", 52.516, 62.457],
  ["M6", 62.516, 62.457], ["M6", 72.516, 62.457], ["M6", 82.516, 62.457], ["M6", 92.516, 62.457], ["M6", 102.516, 62.457], ["M6", 112.516, 62.457],
  ["M6", 2.516, 67.857], ["M6", 12.516, 67.857], ["M6", 22.516, 67.857], ["M6", 32.516, 67.857], ["M6", 42.516, 67.857], ["M6", 52.516, 67.857],
  ["M6", 62.516, 67.857], ["M6", 72.516, 67.857], ["M6", 82.516, 67.857], ["M6", 92.516, 67.857], ["M6", 102.516, 67.857], ["M6", 112.516, 67.857],
  ["M6", 2.516, 73.257], ["M6", 12.516, 73.257], ["M6", 22.516, 73.257], ["M6", 32.516, 73.257], ["M6", 42.516, 73.257], ["M6", 52.516, 73.257],
  ["M6", 62.516, 73.257], ["M6", 72.516, 73.257], ["M6", 82.516, 73.257], ["M6", 92.516, 73.257], ["M6", 102.516, 73.257], ["M6", 112.516, 73.257],
  ["M6", 2.516, 78.657], ["M6", 12.516, 78.657], ["M6", 22.516, 78.657], ["M6", 32.516, 78.657], ["M6", 42.516, 78.657], ["M6", 52.516, 78.657],
  ["M6", 62.516, 78.657], ["M6", 72.516, 78.657], ["M6", 82.516, 78.657], ["M6", 92.516, 78.657], ["M6", 102.516, 78.657], ["M6", 112.516, 78.657],
]
sources.VSS = [
  ["M6", 7.516, 2.673], ["M6", 17.516, 2.673], ["M6", 27.516, 2.673], ["M6", 37.516, 2.673], ["M6", 47.516, 2.673], ["M6", 57.516, 2.673],
  ["M6", 67.516, 2.673], ["M6", 77.516, 2.673], ["M6", 87.516, 2.673], ["M6", 97.516, 2.673], ["M6", 107.516, 2.673], ["M6", 117.516, 2.673],
  ["M6", 7.516, 8.073], ["M6", 17.516, 8.073], ["M6", 27.516, 8.073], ["M6", 37.516, 8.073], ["M6", 47.516, 8.073], ["M6", 57.516, 8.073],
  ["M6", 67.516, 8.073], ["M6", 77.516, 8.073], ["M6", 87.516, 8.073], ["M6", 97.516, 8.073], ["M6", 107.516, 8.073], ["M6", 117.516, 8.073],
  ["M6", 7.516, 13.473], ["M6", 17.516, 13.473], ["M6", 27.516, 13.473], ["M6", 37.516, 13.473], ["M6", 47.516, 13.473], ["M6", 57.516, 13.473],
  ["M6", 67.516, 13.473], ["M6", 77.516, 13.473], ["M6", 87.516, 13.473], ["M6", 97.516, 13.473], ["M6", 107.516, 13.473], ["M6", 117.516, 13.473],
  ["M6", 7.516, 18.873], ["M6", 17.516, 18.873], ["M6", 27.516, 18.873], ["M6", 37.516, 18.873], ["M6", 47.516, 18.873], ["M6", 57.516, 18.873],
  ["M6", 67.516, 18.873], ["M6", 77.516, 18.873], ["M6", 87.516, 18.873], ["M6", 97.516, 18.873], ["M6", 107.516, 18.873], ["M6", 117.516, 18.873],
  ["M6", 7.516, 24.273], ["M6", 17.516, 24.273], ["M6", 27.516, 24.273], ["M6", 37.516, 24.273], ["M6", 47.516, 24.273], ["M6", 57.516, 24.273],
  ["M6", 67.516, 24.273], ["M6", 77.516, 24.273], ["M6", 87.516, 24.273], ["M6", 97.516, 24.273], ["M6", 107.516, 24.273], ["M6", 117.516, 24.273],
  ["M6", 7.516, 29.673], ["M6", 17.516, 29.673], ["M6", 27.516, 29.673], ["M6", 37.516, 29.673], ["M6", 47.516, 29.673], ["M6", 57.516, 29.673],
  ["M6", 67.516, 29.673], ["M6", 77.516, 29.673], ["M6", 87.516, 29.673], ["M6", 97.516, 29.673], ["M6", 107.516, 29.673], ["M6", 117.516, 29.673],
  ["M6", 7.516, 35.073], ["M6", 17.516, 35.073], ["M6", 27.516, 35.073], ["M6", 37.516, 35.073], ["M6", 47.516, 35.073], ["M6", 57.516, 35.073],
  ["M6", 67.516, 35.073], ["M6", 77.516, 35.073], ["M6", 87.516, 35.073], ["M6", 97.516, 35.073], ["M6", 107.516, 35.073], ["M6", 117.516, 35.073],
  ["M6", 7.516, 40.473], ["M6", 17.516, 40.473], ["M6", 27.516, 40.473], ["M6", 37.516, 40.473], ["M6", 47.516, 40.473], ["M6", 57.516, 40.473],
  ["M6", 67.516, 40.473], ["M6", 77.516, 40.473], ["M6", 87.516, 40.473], ["M6", 97.516, 40.473], ["M6", 107.516, 40.473], ["M6", 117.516, 40.473],
  ["M6", 7.516, 45.873], ["M6", 17.516, 45.873], ["M6", 27.516, 45.873], ["M6", 37.516, 45.873], ["M6", 47.516, 45.873], ["M6", 57.516, 45.873],
  ["M6", 67.516, 45.873], ["M6", 77.516, 45.873], ["M6", 87.516, 45.873], ["M6", 97.516, 45.873], ["M6", 107.516, 45.873], ["M6", 117.516, 45.873],
  ["M6", 7.516, 51.273], ["M6", 17.516, 51.273], ["M6", 27.516, 51.273], ["M6", 37.516, 51.273], ["M6", 47.516, 51.273], ["M6", 57.516, 51.273],
  ["M6", 67.516, 51.273], ["M6", 77.516, 51.273], ["M6", 87.516, 51.273], ["M6", 97.516, 51.273], ["M6", 107.516, 51.273], ["M6", 117.516, 51.273],
  ["M6", 7.516, 56.673], ["M6", 17.516, 56.673], ["M6", 27.516, 56.673], ["M6", 37.516, 56.673], ["M6", 47.516, 56.673], ["M6", 57.516, 56.673],
  ["M6", 67.516, 56.673], ["M6", 77.516, 56.673], ["M6", 87.516, 56.673], ["M6", 97.516, 56.673], ["M6", 107.516, 56.673], ["M6", 117.516, 56.673],
  ["M6", 7.516, 62.073], ["M6", 17.516, 62.073], ["M6", 27.516, 62.073], ["M6", 37.516, 62.073], ["M6", 47.516, 62.073], ["M6", 57.516, 62.073],
  ["M6", 67.516, 62.073], ["M6", 77.516, 62.073], ["M6", 87.516, 62.073], ["M6", 97.516, 62.073], ["M6", 107.516, 62.073], ["M6", 117.516, 62.073],
  ["M6", 7.516, 67.473], ["M6", 17.516, 67.473], ["M6", 27.516, 67.473], ["M6", 37.516, 67.473], ["M6", 47.516, 67.473], ["M6", 57.516, 67.473],
  ["M6", 67.516, 67.473], ["M6", 77.516, 67.473], ["M6", 87.516, 67.473], ["M6", 97.516, 67.473], ["M6", 107.516, 67.473], ["M6", 117.516, 67.473],
  ["M6", 7.516, 72.873], ["M6", 17.516, 72.873], ["M6", 27.516, 72.873], ["M6", 37.516, 72.873], ["M6", 47.516, 72.873], ["M6", 57.516, 72.873],
  ["M6", 67.516, 72.873], ["M6", 77.516, 72.873], ["M6", 87.516, 72.873], ["M6", 97.516, 72.873], ["M6", 107.516, 72.873], ["M6", 117.516, 72.873],
  ["M6", 7.516, 78.273], ["M6", 17.516, 78.273], ["M6", 27.516, 78.273], ["M6", 37.516, 78.273], ["M6", 47.516, 78.273], ["M6", 57.516, 78.273],
  ["M6", 67.516, 78.273], ["M6", 77.516, 78.273], ["M6", 87.516, 78.273], ["M6", 97.516, 78.273], ["M6", 107.516, 78.273], ["M6", 117.516, 78.273],
]
