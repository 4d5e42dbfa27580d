# Views for chip integration, one corner a session: the SPEF of the corner's RC and the
# Liberty timing model timed on it, and with the typical corner also the LEF abstract and
# the netlist

source flow/common.tcl
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir $views_dir/work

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
# The extraction rules are nominal only. As in sign-off, the slow corner is timed with
# maximum RC and the fast corner with minimum RC, each the nominal capacitance times 1.12
# and 0.88 with the resistance as extracted.
array set rc_corner {slow {max 1.12} typ {nominal 1.0} fast {min 0.88}}
lassign $rc_corner($corner) rc factor
set spef $views_dir/${design}_rc_$rc.spef

source flow/kit_vias.tcl
extract_parasitics -ext_model_file $rcx_rules
if {$rc eq "nominal"} {
    write_spef $spef
} else {
    write_spef $views_dir/work/${design}_nominal_$corner.spef
    exec python3 scripts/spef_scale.py $views_dir/work/${design}_nominal_$corner.spef \
        --factor $factor --corner $rc --out $spef
    file delete $views_dir/work/${design}_nominal_$corner.spef
}

# The extraction reaches the timer only through a SPEF that is read back.
read_spef $spef

write_timing_model -scene func_$corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# The stock abstract blocks every occupied layer over the bounding box, notch included.
# make handoff turns it into the L with scripts/lef_outline.py.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/work/${design}_bounding_box.lef
    write_verilog -remove_cells $fill_cells $views_dir/$design.v
}
