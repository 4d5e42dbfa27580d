# Views for chip integration, one corner a session: SPEF and the Liberty timing model at
# CORNER, and with the typical corner also the LEF abstract and the netlist

source flow/common.tcl
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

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
# The extraction reaches the timer only through a SPEF that is read back.
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/$design.spef
read_spef $views_dir/$design.spef

write_timing_model -scene func_$corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells $fill_cells $views_dir/$design.v
}
