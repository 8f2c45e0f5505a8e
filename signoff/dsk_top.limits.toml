# dsk_top: the top, with the four dsk_part partitions as hardened blocks.
# Limits of the specification.
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the 14,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # static drop per rail at the top; 1% more inside a partition makes the 3%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 6.0     # instance buffer, estimate

# Clocks. Each entry names its modes: the first entry that matches binds.
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 2.288                  # 437 MHz + 100 ppm
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Port budgets. Named entries first; the catch-all last gives drivers and loads.
[[timing.port]]
name = ["lane_data*"]              # SerDes adjacent; the clock comes with the data
modes = ["func"]
input_ns = [0.05, 0.90]
against = "pin"

[[timing.port]]
name = ["fec*"]                    # FEC decoder in the notch, on the same core clock
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]                   # register port, management fabric
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*", "test_mode"]     # tester: 40% of the scan period each way
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]                       # functional ports while shifting
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the four instances, from the bench's line 'FIGURE out_gbps'.
[[goal]]
figure = "bench_out_gbps"
min = 447.0

# Outline at RTL freeze: the L's bounding box with the partitions at their 48% outline and
# channels of at most 12 um (199.98 x 635.04 um at a 63.18 um partition; 0.54 um wider at
# the partition's 9,770 um2).
[[goal]]
figure = "die_area_um2"
max = 127400
