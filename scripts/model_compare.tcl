# Port timing of the routed block and of its Liberty model at one corner, under the same
# plain port constraints, for scripts/model_compare.py. Run by OpenSTA:
#   CORNER=slow VIEWS_DIR=build/handoff/closed WORK_DIR=build/handoff-work/closed SIDE=block|block_plain|model
#   BLOCK_SPEF=run/parasitics/x.spef OUT=x.tsv sta -exit scripts/model_compare.tcl

source flow/settings.tcl
if {[info exists ::env(KIT_UPDATE)]} {
    set corner_libs(slow) [lreplace $corner_libs(slow) 0 0 $::env(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set corner_libs(typ) [lreplace $corner_libs(typ) 0 0 $::env(KIT_UPDATE)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    set corner_libs(fast) [lreplace $corner_libs(fast) 0 0 $::env(KIT_UPDATE)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
}
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set side $::env(SIDE)

# block: the routed netlist on the release run's SPEF of the corner, with the sign-off
# derates or plain; model: one instance of the model
if {$side in {block block_plain}} {
    foreach lib $corner_libs($corner) { read_liberty $lib }
    read_verilog $views_dir/$design.v
    link_design $design
    read_spef $::env(BLOCK_SPEF)
} else {
    read_liberty $views_dir/${design}_$corner.lib
    set wrapper $::env(WORK_DIR)/model_top_$corner.v
    set netlist [open $views_dir/$design.v]
    set stream [open $wrapper w]
    puts $stream "module model_top ("
    set names {}
    set declarations {}
    set connections {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend names $name
            lappend declarations "  $direction $range$name;"
            lappend connections ".$name\($name\)"
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $netlist
    puts $stream "  [join $names ",\n  "]);"
    puts $stream [join $declarations \n]
    puts $stream "  $design u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design model_top
}

# The same constraints on each side: the clocks at their ports, the data at the clock edge,
# no uncertainty. The model was written with the sign-off derates loaded, so it gets none
# of its own.
create_clock -name clk_core -period 11.428 [get_ports clk_core]
create_clock -name clk_rx_a -period 6.4 [get_ports clk_rx_a]
create_clock -name clk_rx_b -period 6.4 [get_ports clk_rx_b]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock clk_rx_a [get_ports {rx_a_*}]
set_input_delay 0 -clock clk_rx_b [get_ports {rx_b_*}]
set_input_delay 0 -clock clk_core [get_ports out_ready]
set_output_delay 0 -clock clk_core [get_ports {out_* } -filter "direction == output"]
set_load 0.025 [all_outputs]
if {$side eq "block"} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
}

# one line a port and check: setup and hold slack of an input, clock to output of an output
set out [open $::env(OUT) w]
foreach port [get_ports {rx_a_* rx_b_* out_*}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            if {![llength $ends]} { error "no $check path from $name" }
            puts $out "$corner\t$side\t$name\t$check\t[format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]"
        }
    } else {
        foreach {check delay} {clock_to_output_max max clock_to_output_min min} {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            if {![llength $ends]} { error "no $check path to $name" }
            puts $out "$corner\t$side\t$name\t$check\t[format %.4f [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]]"
        }
    }
}
close $out
