# Synthesis of waitara_sps for gatesyn: gatesyn tools/synth.tcl TOP OUT_DIR THREADS SDC FILES..
lassign $argv top out_dir threads sdc
set files [lrange $argv 4 end]
file mkdir $out_dir

# libraries: the slow corner, SRAM views last, from the platform's copy of the kit
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $views/lib/${master}_slow_1p08V_125C.lib
}

# wires of the process, not a wire-load model
read_lef -tech $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $views/lef/$master.lef
}

# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
# Clock gates come from the RTL alone. Fill, antenna, hold-only and probe cells stay out.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*
}

set_thread_count $threads

# Registers keep their names and stay one to one with the RTL, and hold the RTL's value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
