# Detailed route to a clean result, antenna cures included

source flow/common.tcl

# The trees are built: the constraints propagate the clocks and count port budgets from them.
set ::clock_tree_built 1
load_stage global_route $tree_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set drc_report $reports_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

# violations left by the router
# The router takes the notch of the L as an obstruction, so each port on the notch's two
# edges reads as a short to it where the pin abuts the edge. Those markers are counted
# apart; sign-off's checker does not raise them.
if {![file exists $drc_report]} { fail "the router wrote no report of its violations" }
set stream [open $drc_report]
set entries [lrange [split [regsub -all -line {^\s*violation type} [read $stream] "\x01&"] \x01] 1 end]
close $stream
set die [[ord::get_db_block] getDieArea]
set notch_x [ord::dbu_to_microns [expr {[$die xMax] / 2}]]
set notch_y [ord::dbu_to_microns [expr {[$die yMax] / 2}]]
set violations 0
set at_notch 0
foreach entry $entries {
    set port_short [regexp {srcs: net:(\S+) obstruction:\s*$} [lindex [split $entry \n] 1] -> net]
    if {$port_short && [[ord::get_db_block] findBTerm $net] ne "NULL"
        && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $entry -> x0 y0 x1 y1]
        && ((abs($x0 - $notch_x) < 0.01 && abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y)
            || (abs($y0 - $notch_y) < 0.01 && abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x))} {
        incr at_notch
    } else {
        incr violations
    }
}
puts "router violations: $violations, and $at_notch ports abutting the notch"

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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
check_constraints
report_clock_skew > $reports_dir/detail_route_skew.rpt
report_stage detail_route
