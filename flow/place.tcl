# Placement, scan stitching and repair at the slow and fast corners
source $::env(FLOW_DIR)/setup.tcl

# Corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $stage_dir/pdn.odb

# Constraints
# The flow times with scan_en free, so that repair buffers its fanout and the
# shift paths into SI are timed at the functional clock. Sign-off holds it in
# each mode. scan_en never toggles at 1 GHz (it is low throughout func), and
# scan_shift gives it 6 of its 10 ns, so here its paths get 6 cycles for setup
# and keep hold at the launch edge.
read_sdc $project_root/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]

# Parasitic estimates
# Clock wires are estimated on M5, which has well under half the
# resistance per um of the platform's default clock estimate.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Global placement
# The densest planned region (rear lanes) is near 75% of its free area, so
# the target density leaves the placer some room above the 54% average.
global_placement -density 0.70 -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# Scan chains
source $flow_dir/stitch.tcl

# Ports and electrical repair
# SLVT is left to timing repair, because the specification caps it at 35% of cells.
estimate_parasitics -placement
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
buffer_ports
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_design
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells

# Legal placement
detailed_placement
optimize_mirroring

# Timing repair, then the slews that it left
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_design
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
check_setup -verbose

write_db $stage_dir/place.odb.new
file rename -force $stage_dir/place.odb.new $stage_dir/place.odb
