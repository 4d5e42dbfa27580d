# Kit update ECO: detailed route of the changed nets

source flow/eco_common.tcl
load_eco_stage $results_dir/eco_cells.odb $route_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set drc_report $reports_dir/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

set violations [count_router_violations $drc_report]

connect_supplies
check_supplies
check_macros

if {$violations} {
    save_stage eco_route_failed
    fail "$violations violations are left after detailed routing"
}

save_stage eco_route
read_routed_parasitics $rcx_rules eco_route
check_constraints
report_clock_skew > $reports_dir/eco_route_skew.rpt
report_stage eco_route
write_slack_table eco_route
