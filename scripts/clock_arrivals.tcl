# Clock arrival at every register and SRAM clock pin of the final layout, one corner a session
# CORNER=slow|typ|fast ARRIVALS=file.tsv, run by the layout tool from the project's root

source flow/common.tcl
set corner $::env(CORNER)

# The kit update ECO's layout is timed with the updated views.
set layer_rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(KIT_UPDATE)]} { source flow/eco_settings.tcl }

set ::clock_tree_built 1
read_libraries [list $corner]
read_db $results_dir/final.odb
source $layer_rc_file
set modes {func constraints/func.sdc}
read_modes
source flow/kit_vias.tcl
set nominal $reports_dir/clock_arrivals_nominal_$corner.spef
set spef $reports_dir/clock_arrivals_$corner.spef
extract_routed $rcx_rules $results_dir/final.def $nominal
scale_spef $nominal $corner $spef
read_spef $spef
file delete $nominal $spef

# The SRAMs' read data registers sit in the same wrapper as the macro.
proc sink_kind {inst} {
    if {[[$inst getMaster] isBlock]} { return sram }
    if {[regexp {\.u_(data_[0-3]|desc)\.read_data\\?\[} [$inst getName]]} { return read_data }
    return register
}

set block [ord::get_db_block]
set out [open $::env(ARRIVALS) w]
puts $out "corner\tclock\tkind\tpin\tarrival_ns"
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_name [$pin instance]]]
        if {$inst eq "NULL"} { fail "no instance for [get_full_name $pin]" }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { fail "[get_full_name $pin] has no clock arrival" }
        puts $out [format "%s\t%s\t%s\t%s\t%.4f" $corner $name [sink_kind $inst] [get_full_name $pin] $arrival]
    }
}
close $out
