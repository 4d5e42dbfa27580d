# Clock trees, then setup and hold repair against port budgets measured from the trees

source flow/common.tcl
load_stage detail_place $tree_corners

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# trees
# The tree builder trades skew for slack unless it is bounded, and the port budgets ask for
# registers close to the mean arrival. Leaves take eight sinks at most, the cells' fanout limit.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Spare flops are held from repair once the tree reaches them, as the spare gates are
# from their stage on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Port delays count from the mean arrival at the registers, so the constraints are read
# again now that the trees exist.
set ::clock_tree_built 1
reread_modes
estimate_parasitics -placement

# repair
# The SRAMs' inputs need more hold than the cells' timing suggests.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports_dir/cts_placement.rpt

connect_supplies
check_supplies
check_macros
estimate_parasitics -placement
check_constraints
check_exceptions
report_clock_skew > $reports_dir/cts_skew.rpt
report_stage cts
save_stage cts 1
