# Procedures of the kit update ECO stages

source flow/common.tcl
source flow/eco_settings.tcl

# A checkpoint, timed with the updated Liberty and capacitance. The trees are built.
proc load_eco_stage {odb} {
    set ::clock_tree_built 1
    read_libraries $::tree_corners
    read_db $odb
    source $::layer_rc_file
    set_dont_use $::dont_use_cells
    read_modes
}

# the closed block's cells: master and location by instance name
proc write_cells {file} {
    set stream [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        puts $stream "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
    }
    close $stream
}

proc read_cells {file} {
    set cells [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name master x y
        dict set cells $name [list $master $x $y]
    }
    close $stream
    return $cells
}

# instances that are new, or have another master or place than at the start
proc changed_insts {start} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] $x $y]} {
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
    detailed_placement -max_displacement $::eco_max_displacement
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
