# Scan chains: eight chains stitched by location after the first global placement

source flow/common.tcl
load_stage spares $place_corners

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { fail "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes a cell whose outputs nobody reads, and then the cells that fed only it.
proc remove_if_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[$net getBTermCount] || [llength [$net getITerms]] > 1} { return }
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { $iterm disconnect; odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set readers 0
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr readers } }
        if {$readers || [$net getBTermCount]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { remove_if_unread [$driver getInst] }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock
# Each scan flop belongs to the one clock that reaches it in mission mode.
set_mode func
foreach {clock count} $scan_domains {
    set flops($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[info exists domain($inst)]} { fail "[$inst getName] is clocked by $domain($inst) and $clock" }
        set domain($inst) $clock
        lappend flops($clock) $inst
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![info exists domain($inst)]} {
        fail "scan flop [$inst getName] is clocked by none of [dict keys $scan_domains]"
    }
}

# A synchronizer's first stage takes its D from another clock, or from a constant in a
# reset synchronizer. No chain may end on one.
proc first_stage {inst} {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} { return 1 }
    # A tie behind buffers and inverters that repair added still makes a first stage.
    set driver [$d_net getFirstOutput]
    while {$driver ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match "sg13g2_tie*" $master]} { return 1 }
        if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} break
        set in_net [[[$driver getInst] findITerm A] getNet]
        if {$in_net eq "NULL"} { return 1 }
        set driver [$in_net getFirstOutput]
    }
    foreach start [get_fanin -to [get_pins "[get_full_name [get_cells [$inst getName]]]/D"] -startpoints_only -flat] {
        set start_inst [$::block findInst [get_full_name [$start instance]]]
        if {$start_inst eq "NULL"} continue
        if {[info exists ::domain($start_inst)] && $::domain($start_inst) ne $::domain($inst)} { return 1 }
    }
    return 0
}

# order
# Core flops are cut into upright stripes of equal count, one a chain; within a chain the
# flops run in bands of rows, each band in the other direction from the last.
set band [ord::microns_to_dbu 50.0]
proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set chains {}
foreach {clock count} $scan_domains {
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops($clock) { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
    set total [llength $by_x]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend chains [list $clock [snake [lrange $by_x $first $last]]]
    }
}
if {[llength $chains] != 8} { fail "[llength $chains] chains where eight are expected" }

# stitch
# The scan ports pass through an AND with scan_mode, so that in mission mode the chains'
# ends are constant and the scan ports carry no timed path.
set mode_net [port_net $scan_mode_port]
set gate_master [$db findMaster $scan_gate_cell]
set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first .. last"]
set index 0
foreach chain $chains {
    lassign $chain clock members
    if {![llength $members]} { fail "chain $index has no flops" }

    # move a synchronizer's first stage away from the end
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [first_stage [lindex $members $end]]} { incr end -1 }
    if {[first_stage [lindex $members $end]]} { fail "chain $index holds only first stages" }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set in_gate [odb::dbInst_create $block $gate_master scan_in_gate_$index]
    [$in_gate findITerm A] connect [port_net "$scan_in_port\[$index\]"]
    [$in_gate findITerm B] connect $mode_net
    set net [odb::dbNet_create $block scan_in_gated_$index]
    [$in_gate findITerm X] connect $net
    lassign [centre [lindex $members 0]] x y
    $in_gate setLocation $x $y
    $in_gate setPlacementStatus PLACED

    foreach inst $members {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $net
        set net [output_net $inst Q]
    }

    # The scan output was tied low in the RTL: its constant driver goes and the gate drives the port.
    set out_net [port_net "$scan_out_port\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unread $driver
        }
    }
    set out_gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    [$out_gate findITerm A] connect $net
    [$out_gate findITerm B] connect $mode_net
    [$out_gate findITerm X] connect $out_net
    lassign [centre [lindex $members end]] x y
    $out_gate setLocation $x $y
    $out_gate setPlacementStatus PLACED

    puts $report [format "%-6d %-9s %7d  %s .. %s" $index $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
}
close $report

# Every scan flop now has its SCD driven.
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && [$scd getNet] eq "NULL"} { fail "[$inst getName] is in no chain" }
}

set report [open $reports_dir/scan_chains.txt]
puts [read $report]
close $report

connect_supplies
check_supplies 0
check_macros
estimate_parasitics -placement
check_constraints
check_exceptions
save_stage scan_stitch
