# Final views for sign-off and the GDS merge: DEF and netlist, read from the final database

source flow/common.tcl
read_db $results_dir/final.odb

write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v
