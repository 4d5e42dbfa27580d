# Spare cells: clusters of gates and scan flops in the units that a fix is most likely to touch

source flow/common.tcl
load_stage place $place_corners

set block [ord::get_db_block]
set db [ord::get_db]

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { fail "no master $name" }
    return $master
}

proc area_of {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# cells of each unit
# Registers and clock gates keep their unit's name; gates lost it in synthesis. A gate
# belongs to the unit whose registers reach it first, searching backwards level by level.
set queue {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
        set owner($inst) $unit
        lappend queue $inst
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[info exists owner($source)] || [[$source getMaster] isBlock]} continue
        set owner($source) $owner($inst)
        lappend queue $source
    }
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {![info exists owner($inst)]} continue
    set unit $owner($inst)
    if {$unit ni $spare_units} continue
    lappend unit_cells($unit) $inst
}
foreach unit $spare_units {
    if {![info exists unit_cells($unit)]} { fail "no placed cells of $unit" }
}

# cluster size and count
# Each cluster is the same mix. Its inputs are tied low, its flops' resets high, by tie
# cells of the cluster that drive at most the cells' fanout limit each.
set cluster_area 0.0
set low_pins 0
set high_pins 0
foreach {name count} $spare_cluster {
    set master [master_of $name]
    set cluster_area [expr {$cluster_area + $count * [area_of $master]}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
            CLK - SCE - SCD {}
            RESET_B { incr high_pins $count }
            default { incr low_pins $count }
        }
    }
}
set low_ties [expr {($low_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($high_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set cluster_area [expr {$cluster_area + $low_ties * [area_of [master_of $spare_tie_low]] \
                                      + $high_ties * [area_of [master_of $spare_tie_high]]}]
set clusters [expr {int(round($spare_share * $cell_area / $cluster_area))}]

# clusters of each unit, by largest remainder
set total_cells 0
foreach unit $spare_units { incr total_cells [llength $unit_cells($unit)] }
set given 0
set remainders {}
foreach unit $spare_units {
    set exact [expr {double($clusters) * [llength $unit_cells($unit)] / $total_cells}]
    set unit_clusters($unit) [expr {int($exact)}]
    incr given $unit_clusters($unit)
    lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $clusters} break
    incr unit_clusters([lindex $item 0])
    incr given
}

# keep-outs
# No spare goes into an SRAM block, the channel between its rows or an SRAM's halo.
set keep_outs {}
foreach path {a b} {
    set box {}
    foreach inst [macros] {
        if {![string match "u_dline_$path*" [$inst getName]]} continue
        lassign [inst_rect $inst] x0 y0 x1 y1
        set grown [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
        if {[$inst getMaster] eq [master_of $desc_sram]} {
            lappend keep_outs $grown
            continue
        }
        if {$box eq ""} { set box $grown }
        set box [list [expr {min([lindex $box 0], [lindex $grown 0])}] [expr {min([lindex $box 1], [lindex $grown 1])}] \
                      [expr {max([lindex $box 2], [lindex $grown 2])}] [expr {max([lindex $box 3], [lindex $grown 3])}]]
    }
    lappend keep_outs $box
}

proc kept_out {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# cluster places
# Each unit's clusters go to the centres of a k-means split of its placed cells, started
# from equal shares of the cells sorted left to right, so they sit in the unit's logic.
proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set places {}
foreach unit $spare_units {
    set count $unit_clusters($unit)
    if {$count == 0} continue
    set points {}
    foreach inst $unit_cells($unit) {
        lassign [centre_um $inst] x y
        if {![kept_out $x $y]} { lappend points [list $x $y] }
    }
    set points [lsort -real -index 0 $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $points [expr {(2 * $k + 1) * [llength $points] / (2 * $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        for {set k 0} {$k < $count} {incr k} { set sum($k) {0.0 0.0 0} }
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} { set best $k; set best_distance $distance }
            }
            lassign $sum($best) sx sy n
            set sum($best) [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        set moved {}
        for {set k 0} {$k < $count} {incr k} {
            lassign $sum($k) sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [lindex $centres $k]}]
        }
        set centres $moved
    }

    # A centre in a keep-out moves to the nearest cell of the unit outside it.
    foreach centre $centres {
        lassign $centre cx cy
        if {[kept_out $cx $cy]} {
            set best_distance Inf
            foreach point $points {
                lassign $point x y
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} { set best_distance $distance; set centre $point }
            }
        }
        lappend places [list $unit {*}$centre]
    }
}

# clusters
set clock_net [[$block findBTerm $spare_clock] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} { fail "no net on $spare_clock or $scan_enable_port" }
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc tie_net {cluster kind index} {
    set net [odb::dbNet_create $::block "${::spare_prefix}_${cluster}_$kind$index"]
    set master [master_of [expr {$kind eq "lo" ? $::spare_tie_low : $::spare_tie_high}]]
    set tie [odb::dbInst_create $::block $master "${::spare_prefix}_${cluster}_tie$kind$index"]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { [$tie findITerm [$mterm getName]] connect $net }
    }
    return [list $tie $net]
}

set report [open $reports_dir/spares.tsv w]
puts $report "cluster\tunit\tx_um\ty_um\tinstances"
set spare_count 0
set index 0
foreach place $places {
    lassign $place unit cx cy
    set cluster [format %02d $index]
    set members {}
    set ties {}
    set nets(lo) {}
    set nets(hi) {}
    set used(lo) 0
    set used(hi) 0

    proc next_tie {kind} {
        upvar cluster cluster nets nets used used ties ties
        if {$used($kind) % $::spare_tie_fanout == 0} {
            lassign [tie_net $cluster $kind [expr {$used($kind) / $::spare_tie_fanout}]] tie net
            lappend ties $tie
            lappend nets($kind) $net
        }
        incr used($kind)
        return [lindex $nets($kind) end]
    }

    foreach {name count} $spare_cluster {
        set master [master_of $name]
        set short [string map {sg13g2_ ""} $name]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master "${spare_prefix}_${cluster}_${short}_$k"]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                switch $pin {
                    CLK { [$inst findITerm $pin] connect $clock_net }
                    SCE { [$inst findITerm $pin] connect $enable_net }
                    SCD {}
                    RESET_B { [$inst findITerm $pin] connect [next_tie hi] }
                    default { [$inst findITerm $pin] connect [next_tie lo] }
                }
            }
            lappend members $inst
        }
    }

    # a block of three rows centred on the cluster's place; legalization follows
    set everyone [concat $ties $members]
    set row_width 0.0
    foreach inst $everyone { set row_width [expr {$row_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}] }
    set row_width [expr {$row_width / 3.0}]
    set x [expr {$cx - $row_width / 2.0}]
    set y [expr {$cy - 1.5 * $row_height}]
    foreach inst $everyone {
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        if {$x > $cx + $row_width / 2.0} {
            set x [expr {$cx - $row_width / 2.0}]
            set y [expr {$y + $row_height}]
        }
    }

    # Gates and ties are held from repair. Flops stay free, since the tree builder must
    # reach their clock pins.
    foreach inst $everyone {
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }

    puts $report [format "%s\t%s\t%.1f\t%.1f\t%d" $cluster $unit $cx $cy [llength $everyone]]
    incr spare_count [llength $everyone]
    incr index
}
close $report

# utilization with and without spares
set spare_area 0.0
set sram_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
    set area [area_of [$inst getMaster]]
    if {[[$inst getMaster] isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[string match "${spare_prefix}_*" [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
    set all_area [expr {$all_area + $area}]
}
set summary [open $reports_dir/spares.txt w]
puts $summary [format "spare clusters %d of %.1f um2, %d cells, %.0f um2 (%.2f%% of %.0f um2 of standard cells)" \
    [llength $places] $cluster_area $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $summary [format "utilization %.4f with spares, %.4f without, over %.0f um2 of L core" \
    [expr {$all_area / [core_area]}] [expr {($all_area - $spare_area) / [core_area]}] [core_area]]
foreach unit $spare_units {
    puts $summary [format "%-14s %6d cells %3d clusters" $unit [llength $unit_cells($unit)] $unit_clusters($unit)]
}
close $summary
set summary [open $reports_dir/spares.txt]
puts [read $summary]
close $summary

# The timer learns of the new clock pins when the constraints are read again.
reread_modes
connect_supplies
check_supplies 0
check_macros
estimate_parasitics -placement
check_constraints 1
report_stage spares
save_stage spares 1
