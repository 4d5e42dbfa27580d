# Waitara-SPS, functional mode

# clocks
create_clock -name clk_core -period 11.428 [get_ports clk_core]
create_clock -name clk_rx_a -period 6.4 [get_ports clk_rx_a]
create_clock -name clk_rx_b -period 6.4 [get_ports clk_rx_b]
set_clock_uncertainty -setup 0.343 [get_clocks clk_core]
set_clock_uncertainty -setup 0.192 [get_clocks {clk_rx_a clk_rx_b}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Scan is off in mission mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off too: the reset synchronizers stay in the reset paths and the scan
# ports are gated off.
set_case_analysis 0 [get_ports scan_mode]

source constraints/environment.sdc

# port budgets
set mac_input_max 2.3
set core_port_max 5.7
set test_port_max 5.7
source constraints/ports.sdc

# crossing and reset bounds
# A Gray pointer may skew by less than one receive period. A reset's budget counts from
# the mean clock arrival, which the tree moves by several ns, so its bound is two core
# periods, its port budget included.
set crossing_bound 6.4
set reset_bound 22.856
source constraints/crossings.sdc
