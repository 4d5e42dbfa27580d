# Legal placement with the design rules and setup repaired

source flow/common.tcl
load_stage scan_stitch $place_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# design rules
# scan_en and scan_mode are constant under case analysis in both modes, so their nets are
# buffered only when asked for; scan_en reaches every flop and needs its tree.
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

check_placement -verbose -report_file_name $reports_dir/detail_place_placement.rpt

# The scan enable must reach its flops through a tree of buffers.
set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
set fanout [llength [$enable_net getITerms]]
if {$fanout > 8} { fail "$scan_enable_port drives $fanout pins without a buffer tree" }

connect_supplies
check_supplies
check_macros
estimate_parasitics -placement
check_constraints
check_exceptions
report_stage detail_place
save_stage detail_place 1
write_verilog $results_dir/detail_place.v
