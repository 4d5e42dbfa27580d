# Kit update ECO: detailed route of the changed nets

source flow/eco_common.tcl
load_eco_stage $results_dir/eco_cells.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set drc_report $reports_dir/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

# violations left by the router
# As in the closed block's route, a port that abuts the notch of the L reads as a short to
# the notch's obstruction. Those markers are counted apart.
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

if {$violations} {
    save_stage eco_route_failed
    fail "$violations violations are left after detailed routing"
}

save_stage eco_route
extract_parasitics -for_timing -ext_model_file $rcx_rules
check_constraints
report_clock_skew > $reports_dir/eco_route_skew.rpt
report_stage eco_route
