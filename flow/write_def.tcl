# DEF and netlist of the routed database
source $::env(FLOW_DIR)/setup.tcl

read_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage_dir/final.v
