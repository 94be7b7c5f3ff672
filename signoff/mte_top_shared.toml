# mte_top sign-off settings shared by release 1.0 and the ECO of release 1.1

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

# Word addresses
# The register file is word addressed, so the two low APB address bits are never read.
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words at word-aligned offsets, so the byte address bits are unused"

# Supply bumps
# Bumps stand on a 50 um array, VDD and VSS alternating. Each feeds the M9 straps of its own
# net under its 16 um pad, at the points that the floorplan prints as 'power: feed'.
[power.sources]
VDD = [
  ["M9", 7.230, 10.517], ["M9", 7.230, 12.117], ["M9", 7.230, 13.717],
  ["M9", 7.230, 15.317], ["M9", 7.230, 16.917], ["M9", 7.230, 18.517],
  ["M9", 7.230, 20.117], ["M9", 7.230, 21.717], ["M9", 7.230, 23.317],
  ["M9", 7.230, 24.917], ["M9", 12.230, 10.517], ["M9", 12.230, 12.117],
  ["M9", 12.230, 13.717], ["M9", 12.230, 15.317], ["M9", 12.230, 16.917],
  ["M9", 12.230, 18.517], ["M9", 12.230, 20.117], ["M9", 12.230, 21.717],
  ["M9", 12.230, 23.317], ["M9", 12.230, 24.917], ["M9", 17.230, 10.517],
  ["M9", 17.230, 12.117], ["M9", 17.230, 13.717], ["M9", 17.230, 15.317],
  ["M9", 17.230, 16.917], ["M9", 17.230, 18.517], ["M9", 17.230, 20.117],
  ["M9", 17.230, 21.717], ["M9", 17.230, 23.317], ["M9", 17.230, 24.917],
  ["M9", 107.230, 10.517], ["M9", 107.230, 12.117], ["M9", 107.230, 13.717],
  ["M9", 107.230, 15.317], ["M9", 107.230, 16.917], ["M9", 107.230, 18.517],
  ["M9", 107.230, 20.117], ["M9", 107.230, 21.717], ["M9", 107.230, 23.317],
  ["M9", 107.230, 24.917], ["M9", 112.230, 10.517], ["M9", 112.230, 12.117],
  ["M9", 112.230, 13.717], ["M9", 112.230, 15.317], ["M9", 112.230, 16.917],
  ["M9", 112.230, 18.517], ["M9", 112.230, 20.117], ["M9", 112.230, 21.717],
  ["M9", 112.230, 23.317], ["M9", 112.230, 24.917], ["M9", 117.230, 10.517],
  ["M9", 117.230, 12.117], ["M9", 117.230, 13.717], ["M9", 117.230, 15.317],
  ["M9", 117.230, 16.917], ["M9", 117.230, 18.517], ["M9", 117.230, 20.117],
  ["M9", 117.230, 21.717], ["M9", 117.230, 23.317], ["M9", 117.230, 24.917],
  ["M9", 207.230, 10.517], ["M9", 207.230, 12.117], ["M9", 207.230, 13.717],
  ["M9", 207.230, 15.317], ["M9", 207.230, 16.917], ["M9", 207.230, 18.517],
  ["M9", 207.230, 20.117], ["M9", 207.230, 21.717], ["M9", 207.230, 23.317],
  ["M9", 207.230, 24.917], ["M9", 212.230, 10.517], ["M9", 212.230, 12.117],
  ["M9", 212.230, 13.717], ["M9", 212.230, 15.317], ["M9", 212.230, 16.917],
  ["M9", 212.230, 18.517], ["M9", 212.230, 20.117], ["M9", 212.230, 21.717],
  ["M9", 212.230, 23.317], ["M9", 212.230, 24.917], ["M9", 217.230, 10.517],
  ["M9", 217.230, 12.117], ["M9", 217.230, 13.717], ["M9", 217.230, 15.317],
  ["M9", 217.230, 16.917], ["M9", 217.230, 18.517], ["M9", 217.230, 20.117],
  ["M9", 217.230, 21.717], ["M9", 217.230, 23.317], ["M9", 217.230, 24.917],
  ["M9", 57.230, 60.517], ["M9", 57.230, 62.117], ["M9", 57.230, 63.717],
  ["M9", 57.230, 65.317], ["M9", 57.230, 66.917], ["M9", 57.230, 68.517],
  ["M9", 57.230, 70.117], ["M9", 57.230, 71.717], ["M9", 57.230, 73.317],
  ["M9", 57.230, 74.917], ["M9", 62.230, 60.517], ["M9", 62.230, 62.117],
  ["M9", 62.230, 63.717], ["M9", 62.230, 65.317], ["M9", 62.230, 66.917],
  ["M9", 62.230, 68.517], ["M9", 62.230, 70.117], ["M9", 62.230, 71.717],
  ["M9", 62.230, 73.317], ["M9", 62.230, 74.917], ["M9", 67.230, 60.517],
  ["M9", 67.230, 62.117], ["M9", 67.230, 63.717], ["M9", 67.230, 65.317],
  ["M9", 67.230, 66.917], ["M9", 67.230, 68.517], ["M9", 67.230, 70.117],
  ["M9", 67.230, 71.717], ["M9", 67.230, 73.317], ["M9", 67.230, 74.917],
  ["M9", 157.230, 60.517], ["M9", 157.230, 62.117], ["M9", 157.230, 63.717],
  ["M9", 157.230, 65.317], ["M9", 157.230, 66.917], ["M9", 157.230, 68.517],
  ["M9", 157.230, 70.117], ["M9", 157.230, 71.717], ["M9", 157.230, 73.317],
  ["M9", 157.230, 74.917], ["M9", 162.230, 60.517], ["M9", 162.230, 62.117],
  ["M9", 162.230, 63.717], ["M9", 162.230, 65.317], ["M9", 162.230, 66.917],
  ["M9", 162.230, 68.517], ["M9", 162.230, 70.117], ["M9", 162.230, 71.717],
  ["M9", 162.230, 73.317], ["M9", 162.230, 74.917], ["M9", 167.230, 60.517],
  ["M9", 167.230, 62.117], ["M9", 167.230, 63.717], ["M9", 167.230, 65.317],
  ["M9", 167.230, 66.917], ["M9", 167.230, 68.517], ["M9", 167.230, 70.117],
  ["M9", 167.230, 71.717], ["M9", 167.230, 73.317], ["M9", 167.230, 74.917],
  ["M9", 257.230, 60.517], ["M9", 257.230, 62.117], ["M9", 257.230, 63.717],
  ["M9", 257.230, 65.317], ["M9", 257.230, 66.917], ["M9", 257.230, 68.517],
  ["M9", 257.230, 70.117], ["M9", 257.230, 71.717], ["M9", 257.230, 73.317],
  ["M9", 257.230, 74.917], ["M9", 262.230, 60.517], ["M9", 262.230, 62.117],
  ["M9", 262.230, 63.717], ["M9", 262.230, 65.317], ["M9", 262.230, 66.917],
  ["M9", 262.230, 68.517], ["M9", 262.230, 70.117], ["M9", 262.230, 71.717],
  ["M9", 262.230, 73.317], ["M9", 262.230, 74.917], ["M9", 267.230, 60.517],
  ["M9", 267.230, 62.117], ["M9", 267.230, 63.717], ["M9", 267.230, 65.317],
  ["M9", 267.230, 66.917], ["M9", 267.230, 68.517], ["M9", 267.230, 70.117],
  ["M9", 267.230, 71.717], ["M9", 267.230, 73.317], ["M9", 267.230, 74.917],
  ["M9", 7.230, 110.517], ["M9", 7.230, 112.117], ["M9", 7.230, 113.717],
  ["M9", 7.230, 115.317], ["M9", 7.230, 116.917], ["M9", 7.230, 118.517],
  ["M9", 7.230, 120.117], ["M9", 7.230, 121.717], ["M9", 7.230, 123.317],
  ["M9", 7.230, 124.917], ["M9", 12.230, 110.517], ["M9", 12.230, 112.117],
  ["M9", 12.230, 113.717], ["M9", 12.230, 115.317], ["M9", 12.230, 116.917],
  ["M9", 12.230, 118.517], ["M9", 12.230, 120.117], ["M9", 12.230, 121.717],
  ["M9", 12.230, 123.317], ["M9", 12.230, 124.917], ["M9", 17.230, 110.517],
  ["M9", 17.230, 112.117], ["M9", 17.230, 113.717], ["M9", 17.230, 115.317],
  ["M9", 17.230, 116.917], ["M9", 17.230, 118.517], ["M9", 17.230, 120.117],
  ["M9", 17.230, 121.717], ["M9", 17.230, 123.317], ["M9", 17.230, 124.917],
  ["M9", 107.230, 110.517], ["M9", 107.230, 112.117], ["M9", 107.230, 113.717],
  ["M9", 107.230, 115.317], ["M9", 107.230, 116.917], ["M9", 107.230, 118.517],
  ["M9", 107.230, 120.117], ["M9", 107.230, 121.717], ["M9", 107.230, 123.317],
  ["M9", 107.230, 124.917], ["M9", 112.230, 110.517], ["M9", 112.230, 112.117],
  ["M9", 112.230, 113.717], ["M9", 112.230, 115.317], ["M9", 112.230, 116.917],
  ["M9", 112.230, 118.517], ["M9", 112.230, 120.117], ["M9", 112.230, 121.717],
  ["M9", 112.230, 123.317], ["M9", 112.230, 124.917], ["M9", 117.230, 110.517],
  ["M9", 117.230, 112.117], ["M9", 117.230, 113.717], ["M9", 117.230, 115.317],
  ["M9", 117.230, 116.917], ["M9", 117.230, 118.517], ["M9", 117.230, 120.117],
  ["M9", 117.230, 121.717], ["M9", 117.230, 123.317], ["M9", 117.230, 124.917],
  ["M9", 207.230, 110.517], ["M9", 207.230, 112.117], ["M9", 207.230, 113.717],
  ["M9", 207.230, 115.317], ["M9", 207.230, 116.917], ["M9", 207.230, 118.517],
  ["M9", 207.230, 120.117], ["M9", 207.230, 121.717], ["M9", 207.230, 123.317],
  ["M9", 207.230, 124.917], ["M9", 212.230, 110.517], ["M9", 212.230, 112.117],
  ["M9", 212.230, 113.717], ["M9", 212.230, 115.317], ["M9", 212.230, 116.917],
  ["M9", 212.230, 118.517], ["M9", 212.230, 120.117], ["M9", 212.230, 121.717],
  ["M9", 212.230, 123.317], ["M9", 212.230, 124.917], ["M9", 217.230, 110.517],
  ["M9", 217.230, 112.117], ["M9", 217.230, 113.717], ["M9", 217.230, 115.317],
  ["M9", 217.230, 116.917], ["M9", 217.230, 118.517], ["M9", 217.230, 120.117],
  ["M9", 217.230, 121.717], ["M9", 217.230, 123.317], ["M9", 217.230, 124.917],
  ["M9", 57.230, 160.517], ["M9", 57.230, 162.117], ["M9", 57.230, 163.717],
  ["M9", 57.230, 165.317], ["M9", 57.230, 166.917], ["M9", 57.230, 168.517],
  ["M9", 57.230, 170.117], ["M9", 57.230, 171.717], ["M9", 57.230, 173.317],
  ["M9", 57.230, 174.917], ["M9", 62.230, 160.517], ["M9", 62.230, 162.117],
  ["M9", 62.230, 163.717], ["M9", 62.230, 165.317], ["M9", 62.230, 166.917],
  ["M9", 62.230, 168.517], ["M9", 62.230, 170.117], ["M9", 62.230, 171.717],
  ["M9", 62.230, 173.317], ["M9", 62.230, 174.917], ["M9", 67.230, 160.517],
  ["M9", 67.230, 162.117], ["M9", 67.230, 163.717], ["M9", 67.230, 165.317],
  ["M9", 67.230, 166.917], ["M9", 67.230, 168.517], ["M9", 67.230, 170.117],
  ["M9", 67.230, 171.717], ["M9", 67.230, 173.317], ["M9", 67.230, 174.917],
  ["M9", 157.230, 160.517], ["M9", 157.230, 162.117], ["M9", 157.230, 163.717],
  ["M9", 157.230, 165.317], ["M9", 157.230, 166.917], ["M9", 157.230, 168.517],
  ["M9", 157.230, 170.117], ["M9", 157.230, 171.717], ["M9", 157.230, 173.317],
  ["M9", 157.230, 174.917], ["M9", 162.230, 160.517], ["M9", 162.230, 162.117],
  ["M9", 162.230, 163.717], ["M9", 162.230, 165.317], ["M9", 162.230, 166.917],
  ["M9", 162.230, 168.517], ["M9", 162.230, 170.117], ["M9", 162.230, 171.717],
  ["M9", 162.230, 173.317], ["M9", 162.230, 174.917], ["M9", 167.230, 160.517],
  ["M9", 167.230, 162.117], ["M9", 167.230, 163.717], ["M9", 167.230, 165.317],
  ["M9", 167.230, 166.917], ["M9", 167.230, 168.517], ["M9", 167.230, 170.117],
  ["M9", 167.230, 171.717], ["M9", 167.230, 173.317], ["M9", 167.230, 174.917],
  ["M9", 257.230, 160.517], ["M9", 257.230, 162.117], ["M9", 257.230, 163.717],
  ["M9", 257.230, 165.317], ["M9", 257.230, 166.917], ["M9", 257.230, 168.517],
  ["M9", 257.230, 170.117], ["M9", 257.230, 171.717], ["M9", 257.230, 173.317],
  ["M9", 257.230, 174.917], ["M9", 262.230, 160.517], ["M9", 262.230, 162.117],
  ["M9", 262.230, 163.717], ["M9", 262.230, 165.317], ["M9", 262.230, 166.917],
  ["M9", 262.230, 168.517], ["M9", 262.230, 170.117], ["M9", 262.230, 171.717],
  ["M9", 262.230, 173.317], ["M9", 262.230, 174.917], ["M9", 267.230, 160.517],
  ["M9", 267.230, 162.117], ["M9", 267.230, 163.717], ["M9", 267.230, 165.317],
  ["M9", 267.230, 166.917], ["M9", 267.230, 168.517], ["M9", 267.230, 170.117],
  ["M9", 267.230, 171.717], ["M9", 267.230, 173.317], ["M9", 267.230, 174.917],
  ["M9", 7.230, 210.517], ["M9", 7.230, 212.117], ["M9", 7.230, 213.717],
  ["M9", 7.230, 215.317], ["M9", 7.230, 216.917], ["M9", 7.230, 218.517],
  ["M9", 7.230, 220.117], ["M9", 7.230, 221.717], ["M9", 7.230, 223.317],
  ["M9", 7.230, 224.917], ["M9", 12.230, 210.517], ["M9", 12.230, 212.117],
  ["M9", 12.230, 213.717], ["M9", 12.230, 215.317], ["M9", 12.230, 216.917],
  ["M9", 12.230, 218.517], ["M9", 12.230, 220.117], ["M9", 12.230, 221.717],
  ["M9", 12.230, 223.317], ["M9", 12.230, 224.917], ["M9", 17.230, 210.517],
  ["M9", 17.230, 212.117], ["M9", 17.230, 213.717], ["M9", 17.230, 215.317],
  ["M9", 17.230, 216.917], ["M9", 17.230, 218.517], ["M9", 17.230, 220.117],
  ["M9", 17.230, 221.717], ["M9", 17.230, 223.317], ["M9", 17.230, 224.917],
  ["M9", 107.230, 210.517], ["M9", 107.230, 212.117], ["M9", 107.230, 213.717],
  ["M9", 107.230, 215.317], ["M9", 107.230, 216.917], ["M9", 107.230, 218.517],
  ["M9", 107.230, 220.117], ["M9", 107.230, 221.717], ["M9", 107.230, 223.317],
  ["M9", 107.230, 224.917], ["M9", 112.230, 210.517], ["M9", 112.230, 212.117],
  ["M9", 112.230, 213.717], ["M9", 112.230, 215.317], ["M9", 112.230, 216.917],
  ["M9", 112.230, 218.517], ["M9", 112.230, 220.117], ["M9", 112.230, 221.717],
  ["M9", 112.230, 223.317], ["M9", 112.230, 224.917], ["M9", 117.230, 210.517],
  ["M9", 117.230, 212.117], ["M9", 117.230, 213.717], ["M9", 117.230, 215.317],
  ["M9", 117.230, 216.917], ["M9", 117.230, 218.517], ["M9", 117.230, 220.117],
  ["M9", 117.230, 221.717], ["M9", 117.230, 223.317], ["M9", 117.230, 224.917],
  ["M9", 207.230, 210.517], ["M9", 207.230, 212.117], ["M9", 207.230, 213.717],
  ["M9", 207.230, 215.317], ["M9", 207.230, 216.917], ["M9", 207.230, 218.517],
  ["M9", 207.230, 220.117], ["M9", 207.230, 221.717], ["M9", 207.230, 223.317],
  ["M9", 207.230, 224.917], ["M9", 212.230, 210.517], ["M9", 212.230, 212.117],
  ["M9", 212.230, 213.717], ["M9", 212.230, 215.317], ["M9", 212.230, 216.917],
  ["M9", 212.230, 218.517], ["M9", 212.230, 220.117], ["M9", 212.230, 221.717],
  ["M9", 212.230, 223.317], ["M9", 212.230, 224.917], ["M9", 217.230, 210.517],
  ["M9", 217.230, 212.117], ["M9", 217.230, 213.717], ["M9", 217.230, 215.317],
  ["M9", 217.230, 216.917], ["M9", 217.230, 218.517], ["M9", 217.230, 220.117],
  ["M9", 217.230, 221.717], ["M9", 217.230, 223.317], ["M9", 217.230, 224.917],
]
VSS = [
  ["M9", 59.730, 10.517], ["M9", 59.730, 12.117], ["M9", 59.730, 13.717],
  ["M9", 59.730, 15.317], ["M9", 59.730, 16.917], ["M9", 59.730, 18.517],
  ["M9", 59.730, 20.117], ["M9", 59.730, 21.717], ["M9", 59.730, 23.317],
  ["M9", 59.730, 24.917], ["M9", 64.730, 10.517], ["M9", 64.730, 12.117],
  ["M9", 64.730, 13.717], ["M9", 64.730, 15.317], ["M9", 64.730, 16.917],
  ["M9", 64.730, 18.517], ["M9", 64.730, 20.117], ["M9", 64.730, 21.717],
  ["M9", 64.730, 23.317], ["M9", 64.730, 24.917], ["M9", 69.730, 10.517],
  ["M9", 69.730, 12.117], ["M9", 69.730, 13.717], ["M9", 69.730, 15.317],
  ["M9", 69.730, 16.917], ["M9", 69.730, 18.517], ["M9", 69.730, 20.117],
  ["M9", 69.730, 21.717], ["M9", 69.730, 23.317], ["M9", 69.730, 24.917],
  ["M9", 159.730, 10.517], ["M9", 159.730, 12.117], ["M9", 159.730, 13.717],
  ["M9", 159.730, 15.317], ["M9", 159.730, 16.917], ["M9", 159.730, 18.517],
  ["M9", 159.730, 20.117], ["M9", 159.730, 21.717], ["M9", 159.730, 23.317],
  ["M9", 159.730, 24.917], ["M9", 164.730, 10.517], ["M9", 164.730, 12.117],
  ["M9", 164.730, 13.717], ["M9", 164.730, 15.317], ["M9", 164.730, 16.917],
  ["M9", 164.730, 18.517], ["M9", 164.730, 20.117], ["M9", 164.730, 21.717],
  ["M9", 164.730, 23.317], ["M9", 164.730, 24.917], ["M9", 169.730, 10.517],
  ["M9", 169.730, 12.117], ["M9", 169.730, 13.717], ["M9", 169.730, 15.317],
  ["M9", 169.730, 16.917], ["M9", 169.730, 18.517], ["M9", 169.730, 20.117],
  ["M9", 169.730, 21.717], ["M9", 169.730, 23.317], ["M9", 169.730, 24.917],
  ["M9", 259.730, 10.517], ["M9", 259.730, 12.117], ["M9", 259.730, 13.717],
  ["M9", 259.730, 15.317], ["M9", 259.730, 16.917], ["M9", 259.730, 18.517],
  ["M9", 259.730, 20.117], ["M9", 259.730, 21.717], ["M9", 259.730, 23.317],
  ["M9", 259.730, 24.917], ["M9", 264.730, 10.517], ["M9", 264.730, 12.117],
  ["M9", 264.730, 13.717], ["M9", 264.730, 15.317], ["M9", 264.730, 16.917],
  ["M9", 264.730, 18.517], ["M9", 264.730, 20.117], ["M9", 264.730, 21.717],
  ["M9", 264.730, 23.317], ["M9", 264.730, 24.917], ["M9", 269.730, 10.517],
  ["M9", 269.730, 12.117], ["M9", 269.730, 13.717], ["M9", 269.730, 15.317],
  ["M9", 269.730, 16.917], ["M9", 269.730, 18.517], ["M9", 269.730, 20.117],
  ["M9", 269.730, 21.717], ["M9", 269.730, 23.317], ["M9", 269.730, 24.917],
  ["M9", 9.730, 60.517], ["M9", 9.730, 62.117], ["M9", 9.730, 63.717],
  ["M9", 9.730, 65.317], ["M9", 9.730, 66.917], ["M9", 9.730, 68.517],
  ["M9", 9.730, 70.117], ["M9", 9.730, 71.717], ["M9", 9.730, 73.317],
  ["M9", 9.730, 74.917], ["M9", 14.730, 60.517], ["M9", 14.730, 62.117],
  ["M9", 14.730, 63.717], ["M9", 14.730, 65.317], ["M9", 14.730, 66.917],
  ["M9", 14.730, 68.517], ["M9", 14.730, 70.117], ["M9", 14.730, 71.717],
  ["M9", 14.730, 73.317], ["M9", 14.730, 74.917], ["M9", 19.730, 60.517],
  ["M9", 19.730, 62.117], ["M9", 19.730, 63.717], ["M9", 19.730, 65.317],
  ["M9", 19.730, 66.917], ["M9", 19.730, 68.517], ["M9", 19.730, 70.117],
  ["M9", 19.730, 71.717], ["M9", 19.730, 73.317], ["M9", 19.730, 74.917],
  ["M9", 109.730, 60.517], ["M9", 109.730, 62.117], ["M9", 109.730, 63.717],
  ["M9", 109.730, 65.317], ["M9", 109.730, 66.917], ["M9", 109.730, 68.517],
  ["M9", 109.730, 70.117], ["M9", 109.730, 71.717], ["M9", 109.730, 73.317],
  ["M9", 109.730, 74.917], ["M9", 114.730, 60.517], ["M9", 114.730, 62.117],
  ["M9", 114.730, 63.717], ["M9", 114.730, 65.317], ["M9", 114.730, 66.917],
  ["M9", 114.730, 68.517], ["M9", 114.730, 70.117], ["M9", 114.730, 71.717],
  ["M9", 114.730, 73.317], ["M9", 114.730, 74.917], ["M9", 119.730, 60.517],
  ["M9", 119.730, 62.117], ["M9", 119.730, 63.717], ["M9", 119.730, 65.317],
  ["M9", 119.730, 66.917], ["M9", 119.730, 68.517], ["M9", 119.730, 70.117],
  ["M9", 119.730, 71.717], ["M9", 119.730, 73.317], ["M9", 119.730, 74.917],
  ["M9", 209.730, 60.517], ["M9", 209.730, 62.117], ["M9", 209.730, 63.717],
  ["M9", 209.730, 65.317], ["M9", 209.730, 66.917], ["M9", 209.730, 68.517],
  ["M9", 209.730, 70.117], ["M9", 209.730, 71.717], ["M9", 209.730, 73.317],
  ["M9", 209.730, 74.917], ["M9", 214.730, 60.517], ["M9", 214.730, 62.117],
  ["M9", 214.730, 63.717], ["M9", 214.730, 65.317], ["M9", 214.730, 66.917],
  ["M9", 214.730, 68.517], ["M9", 214.730, 70.117], ["M9", 214.730, 71.717],
  ["M9", 214.730, 73.317], ["M9", 214.730, 74.917], ["M9", 219.730, 60.517],
  ["M9", 219.730, 62.117], ["M9", 219.730, 63.717], ["M9", 219.730, 65.317],
  ["M9", 219.730, 66.917], ["M9", 219.730, 68.517], ["M9", 219.730, 70.117],
  ["M9", 219.730, 71.717], ["M9", 219.730, 73.317], ["M9", 219.730, 74.917],
  ["M9", 59.730, 110.517], ["M9", 59.730, 112.117], ["M9", 59.730, 113.717],
  ["M9", 59.730, 115.317], ["M9", 59.730, 116.917], ["M9", 59.730, 118.517],
  ["M9", 59.730, 120.117], ["M9", 59.730, 121.717], ["M9", 59.730, 123.317],
  ["M9", 59.730, 124.917], ["M9", 64.730, 110.517], ["M9", 64.730, 112.117],
  ["M9", 64.730, 113.717], ["M9", 64.730, 115.317], ["M9", 64.730, 116.917],
  ["M9", 64.730, 118.517], ["M9", 64.730, 120.117], ["M9", 64.730, 121.717],
  ["M9", 64.730, 123.317], ["M9", 64.730, 124.917], ["M9", 69.730, 110.517],
  ["M9", 69.730, 112.117], ["M9", 69.730, 113.717], ["M9", 69.730, 115.317],
  ["M9", 69.730, 116.917], ["M9", 69.730, 118.517], ["M9", 69.730, 120.117],
  ["M9", 69.730, 121.717], ["M9", 69.730, 123.317], ["M9", 69.730, 124.917],
  ["M9", 159.730, 110.517], ["M9", 159.730, 112.117], ["M9", 159.730, 113.717],
  ["M9", 159.730, 115.317], ["M9", 159.730, 116.917], ["M9", 159.730, 118.517],
  ["M9", 159.730, 120.117], ["M9", 159.730, 121.717], ["M9", 159.730, 123.317],
  ["M9", 159.730, 124.917], ["M9", 164.730, 110.517], ["M9", 164.730, 112.117],
  ["M9", 164.730, 113.717], ["M9", 164.730, 115.317], ["M9", 164.730, 116.917],
  ["M9", 164.730, 118.517], ["M9", 164.730, 120.117], ["M9", 164.730, 121.717],
  ["M9", 164.730, 123.317], ["M9", 164.730, 124.917], ["M9", 169.730, 110.517],
  ["M9", 169.730, 112.117], ["M9", 169.730, 113.717], ["M9", 169.730, 115.317],
  ["M9", 169.730, 116.917], ["M9", 169.730, 118.517], ["M9", 169.730, 120.117],
  ["M9", 169.730, 121.717], ["M9", 169.730, 123.317], ["M9", 169.730, 124.917],
  ["M9", 259.730, 110.517], ["M9", 259.730, 112.117], ["M9", 259.730, 113.717],
  ["M9", 259.730, 115.317], ["M9", 259.730, 116.917], ["M9", 259.730, 118.517],
  ["M9", 259.730, 120.117], ["M9", 259.730, 121.717], ["M9", 259.730, 123.317],
  ["M9", 259.730, 124.917], ["M9", 264.730, 110.517], ["M9", 264.730, 112.117],
  ["M9", 264.730, 113.717], ["M9", 264.730, 115.317], ["M9", 264.730, 116.917],
  ["M9", 264.730, 118.517], ["M9", 264.730, 120.117], ["M9", 264.730, 121.717],
  ["M9", 264.730, 123.317], ["M9", 264.730, 124.917], ["M9", 269.730, 110.517],
  ["M9", 269.730, 112.117], ["M9", 269.730, 113.717], ["M9", 269.730, 115.317],
  ["M9", 269.730, 116.917], ["M9", 269.730, 118.517], ["M9", 269.730, 120.117],
  ["M9", 269.730, 121.717], ["M9", 269.730, 123.317], ["M9", 269.730, 124.917],
  ["M9", 9.730, 160.517], ["M9", 9.730, 162.117], ["M9", 9.730, 163.717],
  ["M9", 9.730, 165.317], ["M9", 9.730, 166.917], ["M9", 9.730, 168.517],
  ["M9", 9.730, 170.117], ["M9", 9.730, 171.717], ["M9", 9.730, 173.317],
  ["M9", 9.730, 174.917], ["M9", 14.730, 160.517], ["M9", 14.730, 162.117],
  ["M9", 14.730, 163.717], ["M9", 14.730, 165.317], ["M9", 14.730, 166.917],
  ["M9", 14.730, 168.517], ["M9", 14.730, 170.117], ["M9", 14.730, 171.717],
  ["M9", 14.730, 173.317], ["M9", 14.730, 174.917], ["M9", 19.730, 160.517],
  ["M9", 19.730, 162.117], ["M9", 19.730, 163.717], ["M9", 19.730, 165.317],
  ["M9", 19.730, 166.917], ["M9", 19.730, 168.517], ["M9", 19.730, 170.117],
  ["M9", 19.730, 171.717], ["M9", 19.730, 173.317], ["M9", 19.730, 174.917],
  ["M9", 109.730, 160.517], ["M9", 109.730, 162.117], ["M9", 109.730, 163.717],
  ["M9", 109.730, 165.317], ["M9", 109.730, 166.917], ["M9", 109.730, 168.517],
  ["M9", 109.730, 170.117], ["M9", 109.730, 171.717], ["M9", 109.730, 173.317],
  ["M9", 109.730, 174.917], ["M9", 114.730, 160.517], ["M9", 114.730, 162.117],
  ["M9", 114.730, 163.717], ["M9", 114.730, 165.317], ["M9", 114.730, 166.917],
  ["M9", 114.730, 168.517], ["M9", 114.730, 170.117], ["M9", 114.730, 171.717],
  ["M9", 114.730, 173.317], ["M9", 114.730, 174.917], ["M9", 119.730, 160.517],
  ["M9", 119.730, 162.117], ["M9", 119.730, 163.717], ["M9", 119.730, 165.317],
  ["M9", 119.730, 166.917], ["M9", 119.730, 168.517], ["M9", 119.730, 170.117],
  ["M9", 119.730, 171.717], ["M9", 119.730, 173.317], ["M9", 119.730, 174.917],
  ["M9", 209.730, 160.517], ["M9", 209.730, 162.117], ["M9", 209.730, 163.717],
  ["M9", 209.730, 165.317], ["M9", 209.730, 166.917], ["M9", 209.730, 168.517],
  ["M9", 209.730, 170.117], ["M9", 209.730, 171.717], ["M9", 209.730, 173.317],
  ["M9", 209.730, 174.917], ["M9", 214.730, 160.517], ["M9", 214.730, 162.117],
  ["M9", 214.730, 163.717], ["M9", 214.730, 165.317], ["M9", 214.730, 166.917],
  ["M9", 214.730, 168.517], ["M9", 214.730, 170.117], ["M9", 214.730, 171.717],
  ["M9", 214.730, 173.317], ["M9", 214.730, 174.917], ["M9", 219.730, 160.517],
  ["M9", 219.730, 162.117], ["M9", 219.730, 163.717], ["M9", 219.730, 165.317],
  ["M9", 219.730, 166.917], ["M9", 219.730, 168.517], ["M9", 219.730, 170.117],
  ["M9", 219.730, 171.717], ["M9", 219.730, 173.317], ["M9", 219.730, 174.917],
  ["M9", 59.730, 210.517], ["M9", 59.730, 212.117], ["M9", 59.730, 213.717],
  ["M9", 59.730, 215.317], ["M9", 59.730, 216.917], ["M9", 59.730, 218.517],
  ["M9", 59.730, 220.117], ["M9", 59.730, 221.717], ["M9", 59.730, 223.317],
  ["M9", 59.730, 224.917], ["M9", 64.730, 210.517], ["M9", 64.730, 212.117],
  ["M9", 64.730, 213.717], ["M9", 64.730, 215.317], ["M9", 64.730, 216.917],
  ["M9", 64.730, 218.517], ["M9", 64.730, 220.117], ["M9", 64.730, 221.717],
  ["M9", 64.730, 223.317], ["M9", 64.730, 224.917], ["M9", 69.730, 210.517],
  ["M9", 69.730, 212.117], ["M9", 69.730, 213.717], ["M9", 69.730, 215.317],
  ["M9", 69.730, 216.917], ["M9", 69.730, 218.517], ["M9", 69.730, 220.117],
  ["M9", 69.730, 221.717], ["M9", 69.730, 223.317], ["M9", 69.730, 224.917],
  ["M9", 159.730, 210.517], ["M9", 159.730, 212.117], ["M9", 159.730, 213.717],
  ["M9", 159.730, 215.317], ["M9", 159.730, 216.917], ["M9", 159.730, 218.517],
  ["M9", 159.730, 220.117], ["M9", 159.730, 221.717], ["M9", 159.730, 223.317],
  ["M9", 159.730, 224.917], ["M9", 164.730, 210.517], ["M9", 164.730, 212.117],
  ["M9", 164.730, 213.717], ["M9", 164.730, 215.317], ["M9", 164.730, 216.917],
  ["M9", 164.730, 218.517], ["M9", 164.730, 220.117], ["M9", 164.730, 221.717],
  ["M9", 164.730, 223.317], ["M9", 164.730, 224.917], ["M9", 169.730, 210.517],
  ["M9", 169.730, 212.117], ["M9", 169.730, 213.717], ["M9", 169.730, 215.317],
  ["M9", 169.730, 216.917], ["M9", 169.730, 218.517], ["M9", 169.730, 220.117],
  ["M9", 169.730, 221.717], ["M9", 169.730, 223.317], ["M9", 169.730, 224.917],
  ["M9", 259.730, 210.517], ["M9", 259.730, 212.117], ["M9", 259.730, 213.717],
  ["M9", 259.730, 215.317], ["M9", 259.730, 216.917], ["M9", 259.730, 218.517],
  ["M9", 259.730, 220.117], ["M9", 259.730, 221.717], ["M9", 259.730, 223.317],
  ["M9", 259.730, 224.917], ["M9", 264.730, 210.517], ["M9", 264.730, 212.117],
  ["M9", 264.730, 213.717], ["M9", 264.730, 215.317], ["M9", 264.730, 216.917],
  ["M9", 264.730, 218.517], ["M9", 264.730, 220.117], ["M9", 264.730, 221.717],
  ["M9", 264.730, 223.317], ["M9", 264.730, 224.917], ["M9", 269.730, 210.517],
  ["M9", 269.730, 212.117], ["M9", 269.730, 213.717], ["M9", 269.730, 215.317],
  ["M9", 269.730, 216.917], ["M9", 269.730, 218.517], ["M9", 269.730, 220.117],
  ["M9", 269.730, 221.717], ["M9", 269.730, 223.317], ["M9", 269.730, 224.917],
]

# APB crossing
# Request, acknowledge and the clk reset state pass two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_regs.acknowledge", "u_regs.clk_reset_state"]
reason = "request into clk, acknowledge and the clk reset state into pclk, each through its own two-flop synchronizer"

# Address, write data and read data are held while the handshake is open.
[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_wdata",
        "u_regs.acknowledge_rdata", "u_regs.acknowledge_slverr"]
reason = "held from the request to the acknowledge, and sampled only after the synchronized request or acknowledge"

# Scan inputs in func
# The scan ports are timed for setup in shift alone, so func takes them as asynchronous.
# The partitions' scan inputs feed only their scan flops' test inputs.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so every scan flop behind a partition's scan inputs takes its functional input, and the partition's sign-off equivalence with scan_en = 0 proves that none of its registers or outputs depends on scan_in"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted at its pin and released through a two-flop synchronizer of its own domain"
