kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times full-rate power; static drop scales with current

[routing]
top_layer = "M7"               # signals M1 to M7
top_supply_layer = "M9"        # grids on M8 and M9

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0, fakeregfile_128x64 = 2.0, fakeram7_64x256 = 4.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "eng_off"]
period_ns = 1.1111             # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "eng_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORT DELAYS
[[timing.port]]
name = ["rsp_*"]
modes = ["func", "eng_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dma_*"]
modes = ["func", "eng_off"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["req_*"]
modes = ["func", "eng_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["crd_*"]
modes = ["func", "eng_off"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = ["cpl_*"]
modes = ["func", "eng_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*", "pwr_*"]
modes = ["func", "eng_off"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]              # test ports in functional modes, as the other clk ports
modes = ["func", "eng_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_read_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_tag_reuse_cycles"
max = 9

# OUTLINE
# Frozen with the RTL: the die that 53% utilization of the final layout gives, 211.95 x 254.34 um (height 1.2 times width).
[[goal]]
figure = "die_area_um2"
max = 53910
