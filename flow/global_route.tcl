# Global route with design rule, timing and antenna repair

source flow/common.tcl

# The trees are built: the constraints propagate the clocks and count port budgets from them.
set ::clock_tree_built 1
load_stage cts $tree_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ports and design rules
# Scan stitching and repair left ports that meet logic with no buffer between, and setup
# repair after the tree left weak drivers on long wires. Both are mended on placement
# estimates, before the first route.
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement

# route
global_route -congestion_report_file $reports_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_first

# repair on routed wires
# Cells that repair adds or moves are routed again at the end of the session.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt

# antennas
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_antenna.rpt
check_placement -verbose -report_file_name $reports_dir/global_route_placement.rpt

connect_supplies
check_supplies
check_macros
estimate_parasitics -global_routing
check_constraints
check_exceptions
report_clock_skew > $reports_dir/global_route_skew.rpt
report_stage global_route
save_stage global_route
