# Each check of the flow must stop a stage on a planted fault

source flow/common.tcl
load_stage pdn $place_corners

set missed 0
proc expect_failure {name pattern script} {
    if {![catch {uplevel 1 $script} message]} {
        puts "MISSED: $name passed a planted fault"
        incr ::missed
    } elseif {![string match $pattern $message]} {
        puts "MISSED: $name failed for another reason: $message"
        incr ::missed
    } else {
        puts "caught: $name: $message"
    }
}

# the checkpoint itself is clean
check_constraints 1
check_exceptions
check_macros
check_supplies

# an SDC query that matches nothing
set good_modes $modes
set modes [list func tests/cases/unmatched.sdc]
expect_failure "query that matches nothing" "*not found*" { read_modes }
set modes $good_modes
set_mode func

# an exception that matches no path
# Set for the probe alone: no path runs between the two receive clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx_a] -to [get_clocks clk_rx_b] 6.4
expect_failure "exception without a path" "*matches no path*" { check_exceptions }
unset_path_exceptions -from [get_clocks clk_rx_a] -to [get_clocks clk_rx_b]

# an unconstrained endpoint
unset_output_delay -clock [get_clocks clk_core] [get_ports out_valid]
expect_failure "unconstrained endpoint" "*check_setup*not clean*" { check_constraints 1 }

# overlapping SRAMs
set srams [macros]
set first [lindex $srams 0]
set second [lindex $srams 1]
set place [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM
expect_failure "overlapping SRAMs" "*overlaps*" { check_macros }
$first setPlacementStatus PLACED
$first setLocation {*}$place
$first setPlacementStatus FIRM

# an SRAM outside the L, in the notch
set die [[ord::get_db_block] getDieArea]
$first setPlacementStatus PLACED
$first setLocation [expr {[$die xMax] - [[$first getMaster] getWidth]}] [expr {[$die yMax] - [[$first getMaster] getHeight]}]
$first setPlacementStatus FIRM
expect_failure "SRAM in the notch" "*outside the core*" { check_macros }

# an unconnected supply pin
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { set cell $inst; break }
}
[$cell findITerm VDD] disconnect
expect_failure "unconnected supply pin" "*unconnected*" { check_supplies }

if {$missed} { error "$missed planted faults were missed" }
puts "every planted fault was caught"
