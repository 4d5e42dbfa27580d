# Detailed route to a clean result, antenna cures included

source flow/common.tcl

# The trees are built: the constraints propagate the clocks and count port budgets from them.
set ::clock_tree_built 1
load_stage global_route $route_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set drc_report $reports_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set violations [count_router_violations $drc_report]

connect_supplies
check_supplies
check_macros

# A route with violations is kept under its own name for study, and the stage fails.
if {$violations} {
    save_stage detail_route_failed
    fail "$violations violations are left after detailed routing"
}

# Extraction drops the router's patches, so the checkpoint is written first.
save_stage detail_route
read_routed_parasitics $platform_dir/rcx_patterns.rules detail_route
check_constraints
report_clock_skew > $reports_dir/detail_route_skew.rpt
report_stage detail_route
write_slack_table detail_route
