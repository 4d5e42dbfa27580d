# Routed parasitics at nominal RC, extracted from the DEF with the platform's LEF and the
# kit's via resistance, as sign-off extracts them. Run by OpenROAD:
#   DEF=final.def RULES=rcx_patterns.rules SPEF=out.spef openroad -no_splash -exit scripts/extract_routed.tcl
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $views/lef/sg13g2_tech.lef
read_lef $tech_lef
read_lef $views/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_lef $views/lef/$master.lef
}
read_def $::env(DEF)

# cut resistance from the technology LEF
set lef [open $tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut_layer($layer) 1 }
    if {[info exists cut_layer($layer)] && [regexp {^\s*RESISTANCE\s+([0-9.]+)} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $lef

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
