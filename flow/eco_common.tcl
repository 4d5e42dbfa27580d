# Procedures of the kit update ECO stages

source flow/common.tcl
source flow/eco_settings.tcl

# A checkpoint, timed with the updated Liberty and capacitance. The trees are built.
proc load_eco_stage {odb {corners ""}} {
    set ::clock_tree_built 1
    if {$corners eq ""} { set corners $::tree_corners }
    read_libraries $corners
    read_db $odb
    source $::layer_rc_file
    source flow/kit_vias.tcl
    set_dont_use $::dont_use_cells
    read_modes
}
