# CLOCK
# Chains shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros come with a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# WEST EDGE LOADS
set west_inputs [get_ports {rec_in_tdata* rec_in_tvalid rec_in_tlast win_in_tdata* win_in_tvalid win_in_tlast win_in_tuser* win_req_ready}]
set west_outputs [get_ports {rec_in_tready win_in_tready win_req_data* win_req_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $west_inputs
set_load 4 $west_outputs

# EAST EDGE LOADS
set east_inputs [get_ports res_out_tready]
set east_outputs [get_ports {res_out_tdata* res_out_tvalid res_out_tlast}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $east_inputs
set_load 10 $east_outputs

# SOUTH EDGE LOADS
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports rst_n]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
set_load 4 $scan_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST EDGE BUDGETS
set_input_delay {*}$outside -max 380 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST EDGE BUDGETS
set_input_delay {*}$outside -max 470 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# SOUTH EDGE BUDGETS
set_input_delay {*}$outside -max 380 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
