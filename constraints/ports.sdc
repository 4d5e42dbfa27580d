# Port delays by interface, from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl

# MAC A and B receive
set rx_a_clock [at_mean_arrival clk_rx_a]
set_input_delay {*}$rx_a_clock -max $mac_input_max [get_ports rx_a_*]
set_input_delay {*}$rx_a_clock -min 0.0 [get_ports rx_a_*]

set rx_b_clock [at_mean_arrival clk_rx_b]
set_input_delay {*}$rx_b_clock -max $mac_input_max [get_ports rx_b_*]
set_input_delay {*}$rx_b_clock -min 0.0 [get_ports rx_b_*]

# merged output stream
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max $core_port_max [get_ports out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_clock -max $core_port_max [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports -filter "direction == output" out_*]

# resets, each on the clock of its synchronizer
set_input_delay {*}$core_clock -max $core_port_max [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$rx_a_clock -max $core_port_max [get_ports rst_rx_a_n]
set_input_delay {*}$rx_a_clock -min 0.0 [get_ports rst_rx_a_n]
set_input_delay {*}$rx_b_clock -max $core_port_max [get_ports rst_rx_b_n]
set_input_delay {*}$rx_b_clock -min 0.0 [get_ports rst_rx_b_n]

# scan chains 0 to 5 on the core clock, 6 and 7 on the receive clocks
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max $test_port_max $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $test_port_max $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

set_input_delay {*}$rx_a_clock -max $test_port_max [get_ports {scan_in[6]}]
set_input_delay {*}$rx_a_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$rx_a_clock -max $test_port_max [get_ports {scan_out[6]}]
set_output_delay {*}$rx_a_clock -min 0.0 [get_ports {scan_out[6]}]

set_input_delay {*}$rx_b_clock -max $test_port_max [get_ports {scan_in[7]}]
set_input_delay {*}$rx_b_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$rx_b_clock -max $test_port_max [get_ports {scan_out[7]}]
set_output_delay {*}$rx_b_clock -min 0.0 [get_ports {scan_out[7]}]
