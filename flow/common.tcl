# Procedures that every stage shares: loading, constraints, checks and checkpoints

source flow/settings.tcl

# options that only the layout tool in use takes
set routed_hold_options {}
# Nets that an ECO routes again keep to these layers where the layout tool can hold them.
proc keep_nets_to_layers {nets layers max_length} {}
if {[file exists tools/layout_options.tcl]} { source tools/layout_options.tcl }

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# A failed check stops the stage with an error, so that the stage exits non-zero.
proc fail {message} {
    error "FLOW-ERROR: $message"
}

proc read_libraries {corners} {
    set ::timing_corners $corners
    foreach corner $corners {
        foreach lib $::corner_libs($corner) { read_liberty $lib }
    }
}

proc read_kit_lef {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
}

# Open the checkpoint of an earlier stage and time it as the flow does.
proc load_stage {previous corners} {
    read_libraries $corners
    read_db $::results_dir/$previous.odb
    source $::platform_dir/setRC.tcl
    source flow/kit_vias.tcl
    set_dont_use $::dont_use_cells
    read_modes
}

# Routed parasitics at nominal RC, extracted by OpenROAD from a DEF as sign-off extracts
# them. The layout tool's own extraction reads about 4% more capacitance from the same
# rules, which cost the ECO's longest counter path 0.2 ns.
proc extract_routed {rules def spef} {
    file delete $spef
    exec env DEF=$def RULES=$rules SPEF=$spef {*}$::extraction_command scripts/extract_routed.tcl \
        > $spef.log 2>@1
    if {![file exists $spef]} { fail "extraction wrote no $spef (see $spef.log)" }
}

# Routed parasitics as sign-off takes them: one extraction at nominal RC, scaled to each
# corner's RC and read back into that corner's scenes.
proc read_routed_parasitics {rules name} {
    set def $::results_dir/${name}_extract.def
    write_def $def
    set nominal $::results_dir/${name}_nominal.spef
    extract_routed $rules $def $nominal
    file delete $def
    foreach corner $::timing_corners {
        set spef $::results_dir/${name}_rc_[lindex $::rc_corner($corner) 0].spef
        scale_spef $nominal $corner $spef
        foreach mode [mode_names] {
            read_spef -corner ${mode}_$corner $spef
        }
    }
}

# a nominal SPEF at one corner's RC
proc scale_spef {nominal corner spef} {
    lassign $::rc_corner($corner) rc factor
    if {$rc eq "nominal"} {
        file copy -force $nominal $spef
    } else {
        exec python3 scripts/spef_scale.py $nominal --factor $factor --corner $rc --out $spef
    }
}

proc save_stage {name {with_def 0}} {
    write_db $::results_dir/$name.odb
    if {$with_def} { write_def $::results_dir/$name.def }
}

# constraints
# Each mode's SDC is read as it is committed. A query that matches nothing or a command
# left with nothing to act on stops the stage.
proc read_modes {} {
    reread_modes
    foreach {mode file} $::modes {
        foreach corner $::timing_corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
        }
    }
    set_mode [lindex $::modes 0]
    set ::exception_mode [lindex $::modes 0]
}

proc reread_modes {} {
    foreach {mode file} $::modes {
        set ::exception_mode $mode
        tee -variable log -quiet [list read_sdc -mode $mode $file]
        puts -nonewline $log
        foreach line [split $log \n] {
            if {[regexp {WARNING STA-[0-9]+\].*(not found|does nothing|empty|no objects)} $line]} {
                fail "$file: $line"
            }
        }
    }
    set_mode [lindex $::modes 0]
    set ::exception_mode [lindex $::modes 0]
}

proc mode_names {} {
    set names {}
    foreach {mode file} $::modes { lappend names $mode }
    return $names
}

# check_setup must be clean in every mode. Before the chains are stitched the scan inputs
# of the swapped flops are still open, and those alone may be reported.
proc check_constraints {{scan_open 0}} {
    foreach mode [mode_names] {
        set_mode $mode
        tee -variable report -quiet {check_setup -verbose}
        # a warning line heads the objects that it lists
        set faults {}
        set header ""
        set items {}
        foreach line [concat [split $report \n] [list "Warning: end"]] {
            if {[string trim $line] eq ""} continue
            if {[regexp {^\S} $line]} {
                if {$header ne "" && ([llength $items] || !$scan_open || ![string match "*unconstrained endpoints*" $header])} {
                    lappend faults $header {*}$items
                }
                set header $line
                set items {}
                continue
            }
            if {$scan_open && [regexp {/SCD$} [string trim $line]]} continue
            lappend items $line
        }
        if {[llength $faults]} {
            puts [join $faults \n]
            fail "check_setup in mode $mode is not clean"
        }
    }
    set_mode [lindex $::modes 0]
}

# Every exception must match at least one path of its mode. Each one is recorded as the
# SDC gives it, before the timer merges exceptions of the same kind.
set exception_mode [lindex $modes 0]
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    if {[info commands ::sta::flow_raw_$command] ne ""} continue
    rename ::sta::$command ::sta::flow_raw_$command
    proc ::sta::$command {args} [format {
        lappend ::exceptions($::exception_mode) [list %1$s $args]
        ::sta::flow_raw_%1$s {*}$args
    } $command]
    namespace eval :: [list rename $command ""]
    namespace eval :: [list namespace import -force ::sta::$command]
}

proc exception_has_paths {mode command words} {
    set all $words
    set query {}
    while {[llength $words]} {
        set words [lassign $words word]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge kind]} {
            set words [lassign $words objects]
            lappend query -$kind $objects
        }
    }
    set paths [find_timing_paths {*}$query -path_delay max -group_path_count 1 -unconstrained]
    if {![llength $paths]} {
        fail "$command $all matches no path in mode $mode"
    }
}

proc check_exceptions {} {
    set checked 0
    foreach mode [mode_names] {
        set_mode $mode
        if {![info exists ::exceptions($mode)]} continue
        foreach entry $::exceptions($mode) {
            exception_has_paths $mode {*}$entry
            incr checked
        }
    }
    set_mode [lindex $::modes 0]
    puts "exceptions with paths: $checked"
}

# outline
# The core is the L of the die less the margins: the lower half across the full width and
# the upper half left of the notch.
proc core_rects {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set mx $::core_margin_x
    set my $::core_margin_y
    set notch_x [expr {$width / 2.0}]
    set notch_y [expr {$height / 2.0}]
    return [list \
        [list $mx $my [expr {$width - $mx}] [expr {$notch_y - $my}]] \
        [list $mx $my [expr {$notch_x - $mx}] [expr {$height - $my}]]]
}

proc core_area {} {
    lassign [core_rects] lower left
    lassign $lower x0 y0 x1 y1
    lassign $left u0 v0 u1 v1
    return [expr {($x1 - $x0) * ($y1 - $y0) + ($u1 - $u0) * ($v1 - $y1)}]
}

proc rect_inside {rect outer} {
    lassign $rect x0 y0 x1 y1
    lassign $outer u0 v0 u1 v1
    set e 1e-6
    return [expr {$x0 >= $u0 - $e && $y0 >= $v0 - $e && $x1 <= $u1 + $e && $y1 <= $v1 + $e}]
}

proc inst_rect {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Every SRAM is fixed inside the L, on the manufacturing grid, and overlaps nothing.
proc check_macros {} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set rects [core_rects]
    set placed [macros]
    if {[llength $placed] != 10} { fail "[llength $placed] SRAMs where ten are expected" }
    foreach inst $placed {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is [$inst getPlacementStatus], not fixed"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { fail "$name lies off the manufacturing grid" }
        set rect [inst_rect $inst]
        if {![rect_inside $rect [lindex $rects 0]] && ![rect_inside $rect [lindex $rects 1]]} {
            fail "$name ($rect) lies outside the core"
        }
    }
    foreach a $placed {
        foreach b $placed {
            if {[$a getId] >= [$b getId]} continue
            lassign [inst_rect $a] ax0 ay0 ax1 ay1
            lassign [inst_rect $b] bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                fail "[$a getName] overlaps [$b getName]"
            }
        }
    }
}

# Every supply pin is on a supply net of its kind, and both nets form one grid. Before the
# cells are legal they do not sit on the rails, so only their nets are checked then.
proc check_supplies {{in_rows 1}} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
            if {[$net getSigType] ne $kind} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {!$in_rows} return
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::reports_dir/grid_$net.rpt
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# cells: master, location and orientation by instance name
proc write_cells {file} {
    set stream [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        puts $stream "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
    }
    close $stream
}

proc read_cells {file} {
    set cells [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name master x y orient
        dict set cells $name [list $master $x $y $orient]
    }
    close $stream
    return $cells
}

# instances that are new, or have another master, place or orientation than at the start
proc changed_insts {start} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {![dict exists $start $name] || [dict get $start $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

# Only the given cells move while they are legalized: the rest is locked meanwhile.
proc legalize_only {insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $insts { $inst setPlacementStatus PLACED }
    detailed_placement -max_displacement $::legalize_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Detailed wires of every signal net on a changed cell go, so the router connects the
# cell's pins where they now are. Supply nets keep their special wiring.
proc destroy_changed_wires {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "nets unrouted for the router: $destroyed of [dict size $nets] on changed cells"
}

# Hold repair on routed wires, timed on their extraction: new cells are legalized around
# the locked rest, and only the nets on changed cells are routed again.
proc repair_routed_hold {rules name} {
    read_routed_parasitics $rules ${name}_start
    write_cells $::reports_dir/${name}_start_cells.tsv
    set start [read_cells $::reports_dir/${name}_start_cells.tsv]

    global_route -start_incremental
    repair_timing -hold -hold_margin $::route_hold_margin {*}$::routed_hold_options
    legalize_only [changed_insts $start]
    global_route -end_incremental -congestion_report_file $::reports_dir/${name}_congestion.rpt
    set changed [changed_insts $start]
    puts "cells added or moved by hold repair: [llength $changed]"
    destroy_changed_wires $changed

    set drc_report $::reports_dir/${name}_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $::route_iterations -verbose 1
    return [count_router_violations $drc_report]
}

# worst setup and hold slack of each mode and corner, one line each
proc write_slack_table {name} {
    set stream [open $::reports_dir/${name}_slack.tsv w]
    puts $stream "mode\tcorner\tsetup_ns\thold_ns"
    foreach mode [mode_names] {
        foreach corner $::timing_corners {
            set slack {}
            foreach side {max min} {
                set worst INF
                foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay $side -group_path_count 1] {
                    set worst [expr {min($worst, [$path slack] * 1e9)}]
                }
                lappend slack [format %.3f $worst]
            }
            puts $stream "$mode\t$corner\t[join $slack \t]"
        }
    }
    close $stream
}

# Violations in the router's report. The router takes the notch of the L as an obstruction,
# so each port on the notch's two edges reads as a short to it where the pin abuts the
# edge. Those markers are counted apart, since sign-off's checker does not raise them.
proc count_router_violations {report} {
    if {![file exists $report]} { fail "the router wrote no report of its violations" }
    set stream [open $report]
    set entries [lrange [split [regsub -all -line {^\s*violation type} [read $stream] "\x01&"] \x01] 1 end]
    close $stream
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set notch_x [ord::dbu_to_microns [expr {[$die xMax] / 2}]]
    set notch_y [ord::dbu_to_microns [expr {[$die yMax] / 2}]]
    set violations 0
    set at_notch 0
    foreach entry $entries {
        set port_short [regexp {srcs: net:(\S+) obstruction:\s*$} [lindex [split $entry \n] 1] -> net]
        if {$port_short && [$block findBTerm $net] ne "NULL"
            && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $entry -> x0 y0 x1 y1]
            && ((abs($x0 - $notch_x) < 0.01 && abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y)
                || (abs($y0 - $notch_y) < 0.01 && abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x))} {
            incr at_notch
        } else {
            incr violations
        }
    }
    puts "router violations: $violations, and $at_notch ports abutting the notch"
    return $violations
}

proc report_stage {name} {
    set report $::reports_dir/$name.rpt
    tee -file $report -quiet report_design_area
    foreach command {{report_tns} {report_wns} {report_worst_slack -max} {report_worst_slack -min}} {
        tee -file $report -append -quiet $command
    }
    foreach mode [mode_names] {
        foreach corner $::timing_corners {
            foreach side {max min} {
                tee -file $report -append -quiet \
                    [list report_checks -scenes ${mode}_$corner -path_delay $side -fields {slew fanout}]
            }
        }
    }
}
