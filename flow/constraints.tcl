# Flow constraints after the tree
# Functional mode with scan_en left free, as in placement, so that the scan
# shift paths get hold repair. Sign-off holds scan_en by case analysis in each
# mode. Its paths get 6 cycles for setup, as in placement.
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
set_propagated_clock [all_clocks]
