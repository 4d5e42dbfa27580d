# Kit update ECO: fill, checks, the final database and the list of changed cells

source flow/eco_common.tcl
load_eco_stage $results_dir/eco_route_hold.odb

filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $reports_dir/eco_finish_placement.rpt

check_supplies
check_macros
set antennas [check_antennas -report_file $reports_dir/eco_antenna.rpt]
if {$antennas} { fail "$antennas nets break the antenna rules" }

# no banned cell is left
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned_cells} {
        fail "[$inst getName] is a banned [[$inst getMaster] getName]"
    }
}

write_cells $reports_dir/eco_final_cells.tsv
save_stage final
