# Finish: fill, supply connections and the final database

source flow/common.tcl

# The trees are built: the constraints propagate the clocks and count port budgets from them.
set ::clock_tree_built 1
load_stage route_hold $tree_corners

filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $reports_dir/finish_placement.rpt

check_supplies
check_macros
set antennas [check_antennas -report_file $reports_dir/antenna.rpt]
if {$antennas} { fail "$antennas nets break the antenna rules" }
save_stage final
