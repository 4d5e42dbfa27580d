# Hold repair on the extracted routes, and the route of the changed nets

source flow/common.tcl

set ::clock_tree_built 1
load_stage detail_route $route_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set violations [repair_routed_hold $platform_dir/rcx_patterns.rules route_hold]
connect_supplies
check_supplies
check_macros
if {$violations} {
    save_stage route_hold_failed
    fail "$violations violations are left after detailed routing"
}

save_stage route_hold
read_routed_parasitics $platform_dir/rcx_patterns.rules route_hold
check_constraints
report_clock_skew > $reports_dir/route_hold_skew.rpt
report_stage route_hold
write_slack_table route_hold
