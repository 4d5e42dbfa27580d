# Metal-only ECO: checks and the final database. Fill stays as the kit update ECO left it.

source flow/eco_common.tcl
source flow/metal_settings.tcl
load_eco_stage $results_dir/metal_route.odb

check_placement -verbose -report_file_name $reports_dir/metal_finish_placement.rpt
check_supplies
check_macros
set antennas [check_antennas -report_file $reports_dir/metal_antenna.rpt]
if {$antennas} { fail "$antennas nets break the antenna rules" }

# every cell as it was: the same masters in the same places and orientations, whatever
# their names now
set before {}
dict for {name cell} [read_cells $reports_dir/metal_start_cells.tsv] { lappend before [join $cell " "] }
set after {}
foreach inst [[ord::get_db_block] getInsts] {
    lappend after "[[$inst getMaster] getName] [join [$inst getLocation] { }] [$inst getOrient]"
}
if {[lsort $before] ne [lsort $after]} { fail "a cell was added, removed, resized or moved" }
puts "cells as at the start: [llength $after]"

write_cells $reports_dir/metal_final_cells.tsv
save_stage final
