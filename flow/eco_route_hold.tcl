# Kit update ECO: hold repair on the extracted routes, and the route of the changed nets

source flow/eco_common.tcl
load_eco_stage $results_dir/eco_route.odb $route_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set violations [repair_routed_hold $rcx_rules eco_route_hold]
connect_supplies
check_supplies
check_macros
if {$violations} {
    save_stage eco_route_hold_failed
    fail "$violations violations are left after detailed routing"
}

save_stage eco_route_hold
read_routed_parasitics $rcx_rules eco_route_hold
check_constraints
report_clock_skew > $reports_dir/eco_route_hold_skew.rpt
report_stage eco_route_hold
write_slack_table eco_route_hold
