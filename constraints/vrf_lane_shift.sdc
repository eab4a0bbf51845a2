# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Scan shift: every scan flop takes its scan input, and scan_en opens every clock gate. test_mode
# is unread in the lane.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester gives every port 4 ns outside the top, and the top keeps 1 ns of its own on top of
# that. The hold chains on the top's scan inputs take up to 0.9 ns of it. The earliest arrival of
# each port is its functional one, since the same registers launch and capture on the same edge in
# both modes.
set pipe_inputs [get_ports {fma_op_ready alu_op_ready fma_res_valid fma_res_data* alu_res_valid alu_res_data*}]
set pipe_outputs [get_ports {fma_op_valid fma_op_a* fma_op_b* fma_op_c* alu_op_valid alu_op_a* alu_op_b* fma_res_ready alu_res_ready}]
set spine_data [get_ports {spine_uop_data* spine_ld_data*}]
set spine_controls [get_ports {spine_rst_n spine_uop_valid spine_ld_valid spine_st_credit}]
set spine_outputs [get_ports {spine_done* spine_ld_credit spine_st_valid spine_st_data*}]
set scan_inputs [get_ports {scan_in* test_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 5000 $pipe_inputs
set_input_delay {*}$outside -min -50 $pipe_inputs
set_output_delay {*}$outside -max 5000 $pipe_outputs
set_output_delay {*}$outside -min -20 $pipe_outputs
set_input_delay {*}$outside -max 5000 $spine_data
set_input_delay {*}$outside -min -45 $spine_data
set_input_delay {*}$outside -max 5000 $spine_controls
set_input_delay {*}$outside -min -30 $spine_controls
set_output_delay {*}$outside -max 5000 $spine_outputs
set_output_delay {*}$outside -min -5 $spine_outputs
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# RESET
# spine_rst_n forces the port valids and readies to 0 without a clock. Its release comes on an
# edge at which the registers behind those ports already hold 0, so no timed event passes from
# the reset port straight to an output.
set_false_path -from [get_ports spine_rst_n] -to [all_outputs]
