# Functional mode at 1.0 GHz, in ps and fF
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable is low in functional operation, which selects the functional
# data input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk_core]

# West edge: pixel and descriptor streams
set west_inputs [get_ports {front_pix_* front_desc_* rear_pix_* rear_desc_*}]
set_input_delay {*}$outside -max 450 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# East edge: reject stream
set east_outputs [get_ports {reject_*}]
set_output_delay {*}$outside -max 500 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South edge: reset and scan
set south_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set south_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 500 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
