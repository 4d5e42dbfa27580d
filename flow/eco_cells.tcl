# Kit update ECO, first stage: replace the banned cells, repair under the new capacitance,
# and route the changed nets globally

source flow/eco_common.tcl
load_eco_stage $eco_start
set block [ord::get_db_block]
set db [ord::get_db]

write_cells $reports_dir/eco_start_cells.tsv
set start [read_cells $reports_dir/eco_start_cells.tsv]

remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { fail "no master $name" }
    return $master
}

proc connect_pin_to {inst pin net} {
    if {$net eq "NULL"} return
    [$inst findITerm $pin] connect $net
}

proc place_like {inst location orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

global_route -start_incremental

# banned cells with a replacement pair
set replaced 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $replace_rules $old_master]} continue
    lassign [dict get $replace_rules $old_master] first_master first_pins first_out out_master out_pins

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        dict set nets [$mterm getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set middle [odb::dbNet_create $block ${name}_kit_net]
    set first [odb::dbInst_create $block [master_of $first_master] ${name}_kit]
    foreach {pin old_pin} $first_pins { connect_pin_to $first $pin [dict get $nets $old_pin] }
    connect_pin_to $first $first_out $middle
    place_like $first $location $orient

    set out [odb::dbInst_create $block [master_of $out_master] $name]
    foreach {pin old_pin} $out_pins {
        connect_pin_to $out $pin [expr {$old_pin eq "-" ? $middle : [dict get $nets $old_pin]}]
    }
    place_like $out $location $orient
    incr replaced
}
puts "banned cells replaced by a pair: $replaced"

# banned cells with a larger twin
set resized 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $resize_rules $old_master]} continue
    $inst swapMaster [master_of [dict get $resize_rules $old_master]]
    incr resized
}
puts "banned cells resized: $resized"

# A banned cell without a rule stops the ECO.
set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} {
        puts "no rule for [$inst getName] ([[$inst getMaster] getName])"
        incr left
    }
}
if {$left} { fail "$left banned instances have no replacement rule" }

connect_supplies
legalize_only [changed_insts $start]
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_cells.rpt
estimate_parasitics -global_routing
report_stage eco_replaced

# repair on routed wires, with the kit's banned cells out of reach
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -max_wire_length $max_wire_length -slew_margin $route_slew_margin -cap_margin $route_cap_margin
connect_supplies
legalize_only [changed_insts $start]
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_repair.rpt

# antennas on the new wiring
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
connect_supplies
legalize_only [changed_insts $start]
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_antenna.rpt
check_placement -verbose -report_file_name $reports_dir/eco_cells_placement.rpt

destroy_changed_wires [changed_insts $start]
check_supplies
check_macros
estimate_parasitics -global_routing
check_constraints
check_exceptions
report_stage eco_cells
save_stage eco_cells
