# Waitara-SPS: the specification's limits for the block, flat, on IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 cells; ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5; the grid tops out on TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# slow 1.08 V 125 C for setup, fast for hold, typical for power
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# functional clocks; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name = ["clk_rx_a", "clk_rx_b"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.192]

# scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# MAC receive inputs, on their own receive clocks
[[timing.port]]
name = ["rx_a_*", "rx_b_*"]
modes = ["func"]
input_ns = [0.0, 2.3]
driver = "sg13g2_buf_4"

# output stream and its ready, across the die to the decapsulator
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sg13g2_buf_4"
load_ff = 25.0

# clock pins
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

# scan ports, and any port timed in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 25.0

# every other port in any mode
[[timing.port]]
name = "*"
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sg13g2_buf_4"
load_ff = 25.0

# throughput and loss, from the workload run of the bench
[[goal]]
figure = "bench_output_beat_pct"
min = 100

[[goal]]
figure = "bench_lost_packets"
max = 0

[[goal]]
figure = "bench_repeated_packets"
max = 0

[[goal]]
figure = "bench_reordered_packets"
max = 0

# outline at the starting utilization of 52%, from the frozen RTL: an L in a
# 5,116.80 x 3,197.88 um bounding box, the figure being the box
[[goal]]
figure = "die_area_um2"
max = 16363000
