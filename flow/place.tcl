# Global placement, timed, before the scan chains are stitched

source flow/common.tcl
load_stage pdn $place_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed

connect_supplies
check_supplies 0
check_macros
estimate_parasitics -placement
check_constraints 1
report_stage place
save_stage place 1
