kind = "block"
kit = "asap7"
cells = 370000                 # twice the planned size: trial synthesis at 8 lanes corrected it from 50,000 to about 185,000 cells

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times the workload's power; a static drop scales with the load current

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeram7_128x64 = 0.8, fakeram7_64x256 = 1.6 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.941              # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]            # the shift clock, on the port clk
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# WEST EDGE
[[timing.port]]
name = ["s_cur_*", "s_ref_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.425]        # scaler and fetch unit across a channel
output_ns = [0.0, 0.425]       # tready, back across the same channel

# EAST EDGE
[[timing.port]]
name = ["m_res_*", "m_cfg_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.375]       # mode decision adjacent

# SCAN
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["m_res_*", "m_cfg_*", "scan_out*"]
load_ff = 3.0                  # east edge, adjacent block

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0                  # west edge, across a channel

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_block_interval_cycles"
max = 80                       # 8K at 100 frames/s, the floor at 8 lanes

[[goal]]
figure = "interval_over_coarse_search_cycles"
value = "bench_block_interval_cycles - 561 / bench_lanes"
max = 10                       # 66 cycles at 10 lanes, 80 at 8: the 561 coarse candidates plus at most 10

[[goal]]
figure = "latency_over_four_intervals_cycles"
value = "bench_latency_cycles - 4 * bench_block_interval_cycles"
max = 8

# MACROS
[[goal]]
figure = "macro_area_um2"
min = 13660                    # four 256x128 full, two 256x128 half, two 64x256 quarter, two 128x64 current, two 256x64 row-above

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 73563                    # 363.072 x 202.612 um: 1.8:1 at 52% starting utilization, fixed at RTL freeze
