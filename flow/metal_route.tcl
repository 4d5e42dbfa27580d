# Metal-only ECO: detailed route of the changed nets

source flow/eco_common.tcl
source flow/metal_settings.tcl
load_eco_stage $results_dir/metal_cells.odb $route_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set drc_report $reports_dir/metal_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
set violations [count_router_violations $drc_report]

connect_supplies
check_supplies
check_macros

if {$violations} {
    save_stage metal_route_failed
    fail "$violations violations are left after detailed routing"
}

save_stage metal_route
read_routed_parasitics $rcx_rules metal_route
check_constraints
report_clock_skew > $reports_dir/metal_route_skew.rpt
report_stage metal_route
write_slack_table metal_route
