# dsk_part: the instance partition, hardened once and placed four times.
# Limits of the specification. Port budgets of the partition are the
# project's own, derived from the top's, and are set in its configuration.
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # static drop per rail inside the partition; 2% more at the top makes the 3%

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0  # lane buffer, estimate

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

# Throughput of one instance, from the bench's line 'FIGURE out_gbps'.
[[goal]]
figure = "bench_out_gbps"
min = 111.7

# Outline at RTL freeze: the die that 48% utilization gives. The routed partition's cells,
# taps and lane buffers (4,465 um2) at 48% need a core of 9,301 um2; with the 1.08 um ring
# that is about 9,770 um2.
[[goal]]
figure = "die_area_um2"
max = 9770
