# Views for chip integration, one corner a session: the SPEF of the corner's RC and the
# Liberty timing model timed on it, and with the typical corner also the LEF abstract and
# the netlist

source flow/common.tcl
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $views_dir $work_dir

# The kit update ECO's layout is timed with the updated views.
set layer_rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(KIT_UPDATE)]} { source flow/eco_settings.tcl }

# The chip's own drivers take the place of the SDC's driving cells, which would otherwise
# be counted into every arc of the model.
rename set_driving_cell ""
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_libraries [list $corner]
read_db $results_dir/final.odb
source $layer_rc_file
set modes {func constraints/func.sdc}
read_modes

# RC corner
# As in sign-off, the slow corner is timed with maximum RC and the fast corner with minimum
# RC (settings.tcl), from the same extraction of the final DEF.
set spef $views_dir/${design}_rc_[lindex $rc_corner($corner) 0].spef
set nominal $work_dir/${design}_nominal_$corner.spef
extract_routed $rcx_rules $results_dir/final.def $nominal
scale_spef $nominal $corner $spef
file delete $nominal
read_spef $spef

write_timing_model -scene func_$corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# The stock abstract blocks every occupied layer over the bounding box, notch included.
# make handoff turns it into the L with scripts/lef_outline.py.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $work_dir/${design}_bounding_box.lef
    write_verilog -remove_cells $fill_cells $views_dir/$design.v
}
