# Clock crossings and asynchronous inputs

# receive FIFO A and its handshakes
# Gray pointers and level handshakes cross in sync_cell. Bound the skew across a pointer to
# one receive period and drop hold, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx_a] -to [get_clocks clk_core] $crossing_bound
# Same crossing: hold between unrelated clocks is not checked.
set_false_path -hold -from [get_clocks clk_rx_a] -to [get_clocks clk_core]
# The read pointer returns to the receive side through sync_cell: bound it as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx_a] $crossing_bound
# Same crossing: hold between unrelated clocks is not checked.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx_a]

# receive FIFO B and its handshakes
# Gray pointers and level handshakes cross in sync_cell: bound the skew as for path A.
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx_b] -to [get_clocks clk_core] $crossing_bound
# Same crossing: hold between unrelated clocks is not checked.
set_false_path -hold -from [get_clocks clk_rx_b] -to [get_clocks clk_core]
# The read pointer returns to the receive side through sync_cell: bound it as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx_b] $crossing_bound
# Same crossing: hold between unrelated clocks is not checked.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx_b]

# resets
# Resets assert asynchronously and are released through reset_sync, so they only need to
# arrive within a bound, not against a clock edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $reset_bound
# Same reset: its removal is synchronized, so hold is not checked at the pin.
set_false_path -hold -from [get_ports rst_core_n]
# Receive reset A, asynchronous as above.
set_max_delay -ignore_clock_latency -from [get_ports rst_rx_a_n] $reset_bound
# Same reset: its removal is synchronized, so hold is not checked at the pin.
set_false_path -hold -from [get_ports rst_rx_a_n]
# Receive reset B, asynchronous as above.
set_max_delay -ignore_clock_latency -from [get_ports rst_rx_b_n] $reset_bound
# Same reset: its removal is synchronized, so hold is not checked at the pin.
set_false_path -hold -from [get_ports rst_rx_b_n]
