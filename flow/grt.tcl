# Global routing, repair on routed estimates, antennas
source $::env(FLOW_DIR)/setup.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $stage_dir/cts.odb
source $flow_dir/constraints.tcl

source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Layers and capacity
# M2 and M3 carry the cells' pin access, so they keep more spare tracks for
# the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

pin_access
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/grt_congestion.rpt -verbose

# Repair on global routing parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 4 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/grt_congestion_timing.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# Reports
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

write_db $stage_dir/grt.odb.new
file rename -force $stage_dir/grt.odb.new $stage_dir/grt.odb
