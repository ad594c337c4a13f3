# Detailed routing, antennas and fill
source $::env(FLOW_DIR)/setup.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $stage_dir/grt.odb
source $flow_dir/constraints.tcl
source $platform/setRC.tcl

# Routing
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $stage_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas left after routing
# Each round adds diodes and routes again, at most three times.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $stage_dir/route_antennas.rpt

# Fill
# Each threshold flavour has its own implant layer, so each gap takes the
# filler of its neighbours' flavour.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Reports on global routing estimates
# Sign-off extracts the layout itself. These figures only steer the next run.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $stage_dir/final.odb.new
file rename -force $stage_dir/final.odb.new $stage_dir/final.odb
