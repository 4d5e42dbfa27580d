# Waitara-SPS, scan shift mode

# clocks
# The tester drives all three clock pins at 25 MHz in shift, each still a clock of its own.
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_rx_a -period 40 [get_ports clk_rx_a]
create_clock -name clk_rx_b -period 40 [get_ports clk_rx_b]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# Shift: every scan flop takes SCD from its chain.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so that the tester holds the flops out of
# reset directly, and opens the scan ports.
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc

# port budgets
set mac_input_max 8.0
set core_port_max 8.0
set test_port_max 8.0
source constraints/ports.sdc

# crossing and reset bounds
# Crossings keep their mission bound, which the same layout meets. Through the bypass a
# reset reaches every flop of its domain, and a shift period bounds it.
set crossing_bound 6.4
set reset_bound 40.0
source constraints/crossings.sdc
