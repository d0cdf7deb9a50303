include = "signoff/a2a_pull.limits.toml"
design = "design.json"
patience = 3                           # 110,000 cells: every tool gets three times its time-out

[vars]
flow_build = "build/a2a_pull"          # make signoff passes the flow's build folder

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "eng_off"
sdc = ["constraints/eng_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = [
  "u_aon_ctrl.u_clk_reset_sync.u_stage*", "u_reg_cdc.u_clk_reset_sync.u_stage*",
  "u_aon_ctrl.u_reg_reset_sync.u_stage*", "u_reg_port.u_reg_reset_sync.u_stage*",
]
reason = "asserted asynchronously and released through a reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_ok"]
reason = "the board regulator drives pwr_ok without a clock, and it is synchronized on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request_toggle_reg", "u_reg_cdc.ack_toggle_reg"]
reason = "request toggle into clk and acknowledge toggle into reg_clk of the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["isolate_request_reg", "stop_request_reg"]
reason = "levels of the power sequencer on reg_clk, each synchronized on clk in aon_ctrl (synthesis merges the equal isolation and engine-reset requests into one register)"

[[crossing]]
scheme = "synchroniser"
from = ["clamp_state_reg", "reset_ack_reg", "drained_ack_reg", "clk_up_reg"]
reason = "the clamp-enable flop and the acknowledges of aon_ctrl on clk, synchronized on reg_clk in the power sequencer and the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.request_write_reg", "u_reg_cdc.request_addr[*]_reg", "u_reg_cdc.request_wdata[*]_reg"]
reason = "held from the request toggle until the acknowledge, and taken on clk only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["access_rdata[*]_reg"]
reason = "read data of aon_ctrl, held until its next access, and taken on reg_clk only when the synchronized acknowledge toggle changes"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "rsp_hdr[9]", "rsp_hdr[10]", "rsp_hdr[11]", "rsp_hdr[12]", "rsp_hdr[13]", "rsp_hdr[14]", "rsp_hdr[15]", "rsp_hdr[16]",
  "rsp_hdr[17]", "rsp_hdr[18]", "rsp_hdr[19]", "rsp_hdr[20]", "rsp_hdr[21]", "rsp_hdr[22]", "rsp_hdr[23]", "rsp_hdr[24]",
  "rsp_hdr[25]", "rsp_hdr[26]", "rsp_hdr[27]", "rsp_hdr[28]", "rsp_hdr[29]", "rsp_hdr[30]", "rsp_hdr[31]",
]
reason = "reserved bits of the response header, sent as 0 and never read, because the engine counts the beats of each tag itself"

[[allow]]
what = "constant_output"
names = ["dma_addr[0]", "dma_addr[1]", "dma_addr[2]", "dma_addr[3]", "dma_addr[4]", "dma_addr[5]"]
reason = "host writes are whole beats at 64-byte aligned addresses, so the low six address bits are always 0 (dma_be marks the bytes of a short last beat)"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# POWER
[power]
workload = "test=workload"

# BUMP FEED POINTS
# Written by make power-sources (scripts/power_sources.tcl) from the power grid and the flow's bump summary
# (build/a2a_pull/reports/bumps.txt): each M9 strap under a 16 um bump pad, tiled with points one strap
# width apart, since each point is fed as one square of its strap's width. The points follow the outline,
# so they are written again after every floorplan change. Without them the grids would be fed at all of
# their block pins.
sources.VDD = [
  ["M9", 198.080, 18.180],
  ["M9", 198.080, 19.780],
  ["M9", 198.080, 21.380],
  ["M9", 198.080, 22.980],
  ["M9", 198.080, 24.580],
  ["M9", 198.080, 26.180],
  ["M9", 198.080, 27.780],
  ["M9", 198.080, 29.380],
  ["M9", 198.080, 30.980],
  ["M9", 198.080, 32.580],
  ["M9", 192.080, 18.180],
  ["M9", 192.080, 19.780],
  ["M9", 192.080, 21.380],
  ["M9", 192.080, 22.980],
  ["M9", 192.080, 24.580],
  ["M9", 192.080, 26.180],
  ["M9", 192.080, 27.780],
  ["M9", 192.080, 29.380],
  ["M9", 192.080, 30.980],
  ["M9", 192.080, 32.580],
  ["M9", 186.375, 17.916],
  ["M9", 186.375, 18.987],
  ["M9", 186.375, 20.059],
  ["M9", 186.375, 21.130],
  ["M9", 186.375, 22.201],
  ["M9", 186.375, 23.273],
  ["M9", 186.375, 24.344],
  ["M9", 150.080, 18.289],
  ["M9", 150.080, 20.106],
  ["M9", 150.080, 21.924],
  ["M9", 150.080, 23.741],
  ["M9", 144.080, 18.289],
  ["M9", 144.080, 20.106],
  ["M9", 144.080, 21.924],
  ["M9", 144.080, 23.741],
  ["M9", 138.080, 18.289],
  ["M9", 138.080, 20.106],
  ["M9", 138.080, 21.924],
  ["M9", 138.080, 23.741],
]
sources.VDD_ENG = [
  ["M9", 101.575, 25.947],
  ["M9", 101.575, 26.542],
  ["M9", 101.575, 27.137],
  ["M9", 101.575, 27.731],
  ["M9", 101.575, 28.326],
  ["M9", 101.575, 28.920],
  ["M9", 101.575, 29.515],
  ["M9", 101.575, 30.110],
  ["M9", 101.575, 30.704],
  ["M9", 101.575, 31.299],
  ["M9", 101.575, 31.893],
  ["M9", 101.575, 32.488],
  ["M9", 101.575, 33.083],
  ["M9", 96.080, 26.616],
  ["M9", 96.080, 28.549],
  ["M9", 96.080, 30.481],
  ["M9", 96.080, 32.414],
  ["M9", 90.080, 26.616],
  ["M9", 90.080, 28.549],
  ["M9", 90.080, 30.481],
  ["M9", 90.080, 32.414],
  ["M9", 150.080, 68.180],
  ["M9", 150.080, 69.780],
  ["M9", 150.080, 71.380],
  ["M9", 150.080, 72.980],
  ["M9", 150.080, 74.580],
  ["M9", 150.080, 76.180],
  ["M9", 150.080, 77.780],
  ["M9", 150.080, 79.380],
  ["M9", 150.080, 80.980],
  ["M9", 150.080, 82.580],
  ["M9", 144.080, 68.180],
  ["M9", 144.080, 69.780],
  ["M9", 144.080, 71.380],
  ["M9", 144.080, 72.980],
  ["M9", 144.080, 74.580],
  ["M9", 144.080, 76.180],
  ["M9", 144.080, 77.780],
  ["M9", 144.080, 79.380],
  ["M9", 144.080, 80.980],
  ["M9", 144.080, 82.580],
  ["M9", 138.080, 68.180],
  ["M9", 138.080, 69.780],
  ["M9", 138.080, 71.380],
  ["M9", 138.080, 72.980],
  ["M9", 138.080, 74.580],
  ["M9", 138.080, 76.180],
  ["M9", 138.080, 77.780],
  ["M9", 138.080, 79.380],
  ["M9", 138.080, 80.980],
  ["M9", 138.080, 82.580],
  ["M9", 48.080, 68.269],
  ["M9", 48.080, 70.047],
  ["M9", 48.080, 71.824],
  ["M9", 48.080, 73.602],
  ["M9", 48.080, 75.380],
  ["M9", 48.080, 77.158],
  ["M9", 48.080, 78.936],
  ["M9", 48.080, 80.713],
  ["M9", 48.080, 82.491],
  ["M9", 42.080, 68.269],
  ["M9", 42.080, 70.047],
  ["M9", 42.080, 71.824],
  ["M9", 42.080, 73.602],
  ["M9", 42.080, 75.380],
  ["M9", 42.080, 77.158],
  ["M9", 42.080, 78.936],
  ["M9", 42.080, 80.713],
  ["M9", 42.080, 82.491],
  ["M9", 36.375, 67.913],
  ["M9", 36.375, 68.980],
  ["M9", 36.375, 70.047],
  ["M9", 36.375, 71.113],
  ["M9", 36.375, 72.180],
  ["M9", 36.375, 73.247],
  ["M9", 36.375, 74.313],
  ["M9", 36.375, 75.380],
  ["M9", 36.375, 76.447],
  ["M9", 36.375, 77.513],
  ["M9", 36.375, 78.580],
  ["M9", 36.375, 79.647],
  ["M9", 36.375, 80.713],
  ["M9", 36.375, 81.780],
  ["M9", 36.375, 82.847],
  ["M9", 195.410, 118.180],
  ["M9", 195.410, 119.780],
  ["M9", 195.410, 121.380],
  ["M9", 195.410, 122.980],
  ["M9", 195.410, 124.580],
  ["M9", 195.410, 126.180],
  ["M9", 195.410, 127.780],
  ["M9", 195.410, 129.380],
  ["M9", 195.410, 130.980],
  ["M9", 195.410, 132.580],
  ["M9", 189.410, 118.180],
  ["M9", 189.410, 119.780],
  ["M9", 189.410, 121.380],
  ["M9", 189.410, 122.980],
  ["M9", 189.410, 124.580],
  ["M9", 189.410, 126.180],
  ["M9", 189.410, 127.780],
  ["M9", 189.410, 129.380],
  ["M9", 189.410, 130.980],
  ["M9", 189.410, 132.580],
  ["M9", 101.575, 117.676],
  ["M9", 101.575, 118.269],
  ["M9", 101.575, 118.861],
  ["M9", 101.575, 119.454],
  ["M9", 101.575, 120.047],
  ["M9", 101.575, 120.639],
  ["M9", 101.575, 121.232],
  ["M9", 101.575, 121.824],
  ["M9", 101.575, 122.417],
  ["M9", 101.575, 123.010],
  ["M9", 101.575, 123.602],
  ["M9", 101.575, 124.195],
  ["M9", 101.575, 124.787],
  ["M9", 101.575, 125.380],
  ["M9", 101.575, 125.973],
  ["M9", 101.575, 126.565],
  ["M9", 101.575, 127.158],
  ["M9", 101.575, 127.750],
  ["M9", 101.575, 128.343],
  ["M9", 101.575, 128.936],
  ["M9", 101.575, 129.528],
  ["M9", 101.575, 130.121],
  ["M9", 101.575, 130.713],
  ["M9", 101.575, 131.306],
  ["M9", 101.575, 131.899],
  ["M9", 101.575, 132.491],
  ["M9", 101.575, 133.084],
  ["M9", 96.080, 118.180],
  ["M9", 96.080, 119.780],
  ["M9", 96.080, 121.380],
  ["M9", 96.080, 122.980],
  ["M9", 96.080, 124.580],
  ["M9", 96.080, 126.180],
  ["M9", 96.080, 127.780],
  ["M9", 96.080, 129.380],
  ["M9", 96.080, 130.980],
  ["M9", 96.080, 132.580],
  ["M9", 90.080, 118.180],
  ["M9", 90.080, 119.780],
  ["M9", 90.080, 121.380],
  ["M9", 90.080, 122.980],
  ["M9", 90.080, 124.580],
  ["M9", 90.080, 126.180],
  ["M9", 90.080, 127.780],
  ["M9", 90.080, 129.380],
  ["M9", 90.080, 130.980],
  ["M9", 90.080, 132.580],
  ["M9", 150.080, 168.180],
  ["M9", 150.080, 169.780],
  ["M9", 150.080, 171.380],
  ["M9", 150.080, 172.980],
  ["M9", 150.080, 174.580],
  ["M9", 150.080, 176.180],
  ["M9", 150.080, 177.780],
  ["M9", 150.080, 179.380],
  ["M9", 150.080, 180.980],
  ["M9", 150.080, 182.580],
  ["M9", 144.080, 168.180],
  ["M9", 144.080, 169.780],
  ["M9", 144.080, 171.380],
  ["M9", 144.080, 172.980],
  ["M9", 144.080, 174.580],
  ["M9", 144.080, 176.180],
  ["M9", 144.080, 177.780],
  ["M9", 144.080, 179.380],
  ["M9", 144.080, 180.980],
  ["M9", 144.080, 182.580],
  ["M9", 138.080, 168.180],
  ["M9", 138.080, 169.780],
  ["M9", 138.080, 171.380],
  ["M9", 138.080, 172.980],
  ["M9", 138.080, 174.580],
  ["M9", 138.080, 176.180],
  ["M9", 138.080, 177.780],
  ["M9", 138.080, 179.380],
  ["M9", 138.080, 180.980],
  ["M9", 138.080, 182.580],
  ["M9", 48.080, 168.269],
  ["M9", 48.080, 170.047],
  ["M9", 48.080, 171.824],
  ["M9", 48.080, 173.602],
  ["M9", 48.080, 175.380],
  ["M9", 48.080, 177.158],
  ["M9", 48.080, 178.936],
  ["M9", 48.080, 180.713],
  ["M9", 48.080, 182.491],
  ["M9", 42.080, 168.269],
  ["M9", 42.080, 170.047],
  ["M9", 42.080, 171.824],
  ["M9", 42.080, 173.602],
  ["M9", 42.080, 175.380],
  ["M9", 42.080, 177.158],
  ["M9", 42.080, 178.936],
  ["M9", 42.080, 180.713],
  ["M9", 42.080, 182.491],
  ["M9", 36.375, 167.913],
  ["M9", 36.375, 168.980],
  ["M9", 36.375, 170.047],
  ["M9", 36.375, 171.113],
  ["M9", 36.375, 172.180],
  ["M9", 36.375, 173.247],
  ["M9", 36.375, 174.313],
  ["M9", 36.375, 175.380],
  ["M9", 36.375, 176.447],
  ["M9", 36.375, 177.513],
  ["M9", 36.375, 178.580],
  ["M9", 36.375, 179.647],
  ["M9", 36.375, 180.713],
  ["M9", 36.375, 181.780],
  ["M9", 36.375, 182.847],
  ["M9", 195.410, 218.180],
  ["M9", 195.410, 219.780],
  ["M9", 195.410, 221.380],
  ["M9", 195.410, 222.980],
  ["M9", 195.410, 224.580],
  ["M9", 195.410, 226.180],
  ["M9", 195.410, 227.780],
  ["M9", 195.410, 229.380],
  ["M9", 195.410, 230.980],
  ["M9", 195.410, 232.580],
  ["M9", 189.410, 218.180],
  ["M9", 189.410, 219.780],
  ["M9", 189.410, 221.380],
  ["M9", 189.410, 222.980],
  ["M9", 189.410, 224.580],
  ["M9", 189.410, 226.180],
  ["M9", 189.410, 227.780],
  ["M9", 189.410, 229.380],
  ["M9", 189.410, 230.980],
  ["M9", 189.410, 232.580],
  ["M9", 101.575, 217.676],
  ["M9", 101.575, 218.269],
  ["M9", 101.575, 218.861],
  ["M9", 101.575, 219.454],
  ["M9", 101.575, 220.047],
  ["M9", 101.575, 220.639],
  ["M9", 101.575, 221.232],
  ["M9", 101.575, 221.824],
  ["M9", 101.575, 222.417],
  ["M9", 101.575, 223.010],
  ["M9", 101.575, 223.602],
  ["M9", 101.575, 224.195],
  ["M9", 101.575, 224.787],
  ["M9", 101.575, 225.380],
  ["M9", 101.575, 225.973],
  ["M9", 101.575, 226.565],
  ["M9", 101.575, 227.158],
  ["M9", 101.575, 227.750],
  ["M9", 101.575, 228.343],
  ["M9", 101.575, 228.936],
  ["M9", 101.575, 229.528],
  ["M9", 101.575, 230.121],
  ["M9", 101.575, 230.713],
  ["M9", 101.575, 231.306],
  ["M9", 101.575, 231.899],
  ["M9", 101.575, 232.491],
  ["M9", 101.575, 233.084],
  ["M9", 96.080, 218.180],
  ["M9", 96.080, 219.780],
  ["M9", 96.080, 221.380],
  ["M9", 96.080, 222.980],
  ["M9", 96.080, 224.580],
  ["M9", 96.080, 226.180],
  ["M9", 96.080, 227.780],
  ["M9", 96.080, 229.380],
  ["M9", 96.080, 230.980],
  ["M9", 96.080, 232.580],
  ["M9", 90.080, 218.180],
  ["M9", 90.080, 219.780],
  ["M9", 90.080, 221.380],
  ["M9", 90.080, 222.980],
  ["M9", 90.080, 224.580],
  ["M9", 90.080, 226.180],
  ["M9", 90.080, 227.780],
  ["M9", 90.080, 229.380],
  ["M9", 90.080, 230.980],
  ["M9", 90.080, 232.580],
]
sources.VSS = [
  ["M9", 51.075, 25.150],
  ["M9", 45.080, 25.150],
  ["M9", 39.080, 25.150],
  ["M9", 51.075, 26.616],
  ["M9", 51.075, 28.549],
  ["M9", 51.075, 30.481],
  ["M9", 51.075, 32.414],
  ["M9", 45.080, 26.616],
  ["M9", 45.080, 28.549],
  ["M9", 45.080, 30.481],
  ["M9", 45.080, 32.414],
  ["M9", 39.080, 26.616],
  ["M9", 39.080, 28.549],
  ["M9", 39.080, 30.481],
  ["M9", 39.080, 32.414],
  ["M9", 51.075, 18.289],
  ["M9", 51.075, 20.106],
  ["M9", 51.075, 21.924],
  ["M9", 51.075, 23.741],
  ["M9", 45.080, 18.289],
  ["M9", 45.080, 20.106],
  ["M9", 45.080, 21.924],
  ["M9", 45.080, 23.741],
  ["M9", 39.080, 18.289],
  ["M9", 39.080, 20.106],
  ["M9", 39.080, 21.924],
  ["M9", 39.080, 23.741],
  ["M9", 198.410, 68.180],
  ["M9", 198.410, 69.780],
  ["M9", 198.410, 71.380],
  ["M9", 198.410, 72.980],
  ["M9", 198.410, 74.580],
  ["M9", 198.410, 76.180],
  ["M9", 198.410, 77.780],
  ["M9", 198.410, 79.380],
  ["M9", 198.410, 80.980],
  ["M9", 198.410, 82.580],
  ["M9", 192.410, 68.180],
  ["M9", 192.410, 69.780],
  ["M9", 192.410, 71.380],
  ["M9", 192.410, 72.980],
  ["M9", 192.410, 74.580],
  ["M9", 192.410, 76.180],
  ["M9", 192.410, 77.780],
  ["M9", 192.410, 79.380],
  ["M9", 192.410, 80.980],
  ["M9", 192.410, 82.580],
  ["M9", 186.540, 68.107],
  ["M9", 186.540, 69.562],
  ["M9", 186.540, 71.016],
  ["M9", 186.540, 72.471],
  ["M9", 186.540, 73.925],
  ["M9", 186.540, 75.380],
  ["M9", 186.540, 76.835],
  ["M9", 186.540, 78.289],
  ["M9", 186.540, 79.744],
  ["M9", 186.540, 81.198],
  ["M9", 186.540, 82.653],
  ["M9", 99.080, 68.180],
  ["M9", 99.080, 69.780],
  ["M9", 99.080, 71.380],
  ["M9", 99.080, 72.980],
  ["M9", 99.080, 74.580],
  ["M9", 99.080, 76.180],
  ["M9", 99.080, 77.780],
  ["M9", 99.080, 79.380],
  ["M9", 99.080, 80.980],
  ["M9", 99.080, 82.580],
  ["M9", 93.080, 68.180],
  ["M9", 93.080, 69.780],
  ["M9", 93.080, 71.380],
  ["M9", 93.080, 72.980],
  ["M9", 93.080, 74.580],
  ["M9", 93.080, 76.180],
  ["M9", 93.080, 77.780],
  ["M9", 93.080, 79.380],
  ["M9", 93.080, 80.980],
  ["M9", 93.080, 82.580],
  ["M9", 87.080, 68.180],
  ["M9", 87.080, 69.780],
  ["M9", 87.080, 71.380],
  ["M9", 87.080, 72.980],
  ["M9", 87.080, 74.580],
  ["M9", 87.080, 76.180],
  ["M9", 87.080, 77.780],
  ["M9", 87.080, 79.380],
  ["M9", 87.080, 80.980],
  ["M9", 87.080, 82.580],
  ["M9", 147.080, 118.180],
  ["M9", 147.080, 119.780],
  ["M9", 147.080, 121.380],
  ["M9", 147.080, 122.980],
  ["M9", 147.080, 124.580],
  ["M9", 147.080, 126.180],
  ["M9", 147.080, 127.780],
  ["M9", 147.080, 129.380],
  ["M9", 147.080, 130.980],
  ["M9", 147.080, 132.580],
  ["M9", 141.080, 118.180],
  ["M9", 141.080, 119.780],
  ["M9", 141.080, 121.380],
  ["M9", 141.080, 122.980],
  ["M9", 141.080, 124.580],
  ["M9", 141.080, 126.180],
  ["M9", 141.080, 127.780],
  ["M9", 141.080, 129.380],
  ["M9", 141.080, 130.980],
  ["M9", 141.080, 132.580],
  ["M9", 51.075, 118.180],
  ["M9", 51.075, 119.780],
  ["M9", 51.075, 121.380],
  ["M9", 51.075, 122.980],
  ["M9", 51.075, 124.580],
  ["M9", 51.075, 126.180],
  ["M9", 51.075, 127.780],
  ["M9", 51.075, 129.380],
  ["M9", 51.075, 130.980],
  ["M9", 51.075, 132.580],
  ["M9", 45.080, 118.269],
  ["M9", 45.080, 120.047],
  ["M9", 45.080, 121.824],
  ["M9", 45.080, 123.602],
  ["M9", 45.080, 125.380],
  ["M9", 45.080, 127.158],
  ["M9", 45.080, 128.936],
  ["M9", 45.080, 130.713],
  ["M9", 45.080, 132.491],
  ["M9", 39.080, 118.269],
  ["M9", 39.080, 120.047],
  ["M9", 39.080, 121.824],
  ["M9", 39.080, 123.602],
  ["M9", 39.080, 125.380],
  ["M9", 39.080, 127.158],
  ["M9", 39.080, 128.936],
  ["M9", 39.080, 130.713],
  ["M9", 39.080, 132.491],
  ["M9", 198.410, 168.180],
  ["M9", 198.410, 169.780],
  ["M9", 198.410, 171.380],
  ["M9", 198.410, 172.980],
  ["M9", 198.410, 174.580],
  ["M9", 198.410, 176.180],
  ["M9", 198.410, 177.780],
  ["M9", 198.410, 179.380],
  ["M9", 198.410, 180.980],
  ["M9", 198.410, 182.580],
  ["M9", 192.410, 168.180],
  ["M9", 192.410, 169.780],
  ["M9", 192.410, 171.380],
  ["M9", 192.410, 172.980],
  ["M9", 192.410, 174.580],
  ["M9", 192.410, 176.180],
  ["M9", 192.410, 177.780],
  ["M9", 192.410, 179.380],
  ["M9", 192.410, 180.980],
  ["M9", 192.410, 182.580],
  ["M9", 186.540, 168.107],
  ["M9", 186.540, 169.562],
  ["M9", 186.540, 171.016],
  ["M9", 186.540, 172.471],
  ["M9", 186.540, 173.925],
  ["M9", 186.540, 175.380],
  ["M9", 186.540, 176.835],
  ["M9", 186.540, 178.289],
  ["M9", 186.540, 179.744],
  ["M9", 186.540, 181.198],
  ["M9", 186.540, 182.653],
  ["M9", 99.080, 168.180],
  ["M9", 99.080, 169.780],
  ["M9", 99.080, 171.380],
  ["M9", 99.080, 172.980],
  ["M9", 99.080, 174.580],
  ["M9", 99.080, 176.180],
  ["M9", 99.080, 177.780],
  ["M9", 99.080, 179.380],
  ["M9", 99.080, 180.980],
  ["M9", 99.080, 182.580],
  ["M9", 93.080, 168.180],
  ["M9", 93.080, 169.780],
  ["M9", 93.080, 171.380],
  ["M9", 93.080, 172.980],
  ["M9", 93.080, 174.580],
  ["M9", 93.080, 176.180],
  ["M9", 93.080, 177.780],
  ["M9", 93.080, 179.380],
  ["M9", 93.080, 180.980],
  ["M9", 93.080, 182.580],
  ["M9", 87.080, 168.180],
  ["M9", 87.080, 169.780],
  ["M9", 87.080, 171.380],
  ["M9", 87.080, 172.980],
  ["M9", 87.080, 174.580],
  ["M9", 87.080, 176.180],
  ["M9", 87.080, 177.780],
  ["M9", 87.080, 179.380],
  ["M9", 87.080, 180.980],
  ["M9", 87.080, 182.580],
  ["M9", 147.080, 218.180],
  ["M9", 147.080, 219.780],
  ["M9", 147.080, 221.380],
  ["M9", 147.080, 222.980],
  ["M9", 147.080, 224.580],
  ["M9", 147.080, 226.180],
  ["M9", 147.080, 227.780],
  ["M9", 147.080, 229.380],
  ["M9", 147.080, 230.980],
  ["M9", 147.080, 232.580],
  ["M9", 141.080, 218.180],
  ["M9", 141.080, 219.780],
  ["M9", 141.080, 221.380],
  ["M9", 141.080, 222.980],
  ["M9", 141.080, 224.580],
  ["M9", 141.080, 226.180],
  ["M9", 141.080, 227.780],
  ["M9", 141.080, 229.380],
  ["M9", 141.080, 230.980],
  ["M9", 141.080, 232.580],
  ["M9", 51.075, 218.180],
  ["M9", 51.075, 219.780],
  ["M9", 51.075, 221.380],
  ["M9", 51.075, 222.980],
  ["M9", 51.075, 224.580],
  ["M9", 51.075, 226.180],
  ["M9", 51.075, 227.780],
  ["M9", 51.075, 229.380],
  ["M9", 51.075, 230.980],
  ["M9", 51.075, 232.580],
  ["M9", 45.080, 218.269],
  ["M9", 45.080, 220.047],
  ["M9", 45.080, 221.824],
  ["M9", 45.080, 223.602],
  ["M9", 45.080, 225.380],
  ["M9", 45.080, 227.158],
  ["M9", 45.080, 228.936],
  ["M9", 45.080, 230.713],
  ["M9", 45.080, 232.491],
  ["M9", 39.080, 218.269],
  ["M9", 39.080, 220.047],
  ["M9", 39.080, 221.824],
  ["M9", 39.080, 223.602],
  ["M9", 39.080, 225.380],
  ["M9", 39.080, 227.158],
  ["M9", 39.080, 228.936],
  ["M9", 39.080, 230.713],
  ["M9", 39.080, 232.491],
]
# END OF BUMP FEED POINTS
