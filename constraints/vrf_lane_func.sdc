# CLOCK
create_clock -name clk -period 1041.667 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional use: no shift, and the clock gates follow their enables. test_mode is unread in the
# lane, whose clock gates take their test enable from scan_en.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pipe ports on the outer edge: 420 ps outside the top, the strip buffer (47 ps out, about 40 in)
# and the offset of the top's reference register from the lanes' mean. Inputs may come 50 ps
# before the mean, which is the top's reference arriving ahead of it at SS (see the budget notes).
set pipe_inputs [get_ports {fma_op_ready alu_op_ready fma_res_valid fma_res_data* alu_res_valid alu_res_data*}]
set pipe_outputs [get_ports {fma_op_valid fma_op_a* fma_op_b* fma_op_c* alu_op_valid alu_op_a* alu_op_b* fma_res_ready alu_res_ready}]
set_input_delay {*}$outside -max 500 $pipe_inputs
set_input_delay {*}$outside -min -50 $pipe_inputs
set_output_delay {*}$outside -max 525 $pipe_outputs
set_output_delay {*}$outside -min -20 $pipe_outputs

# Spine ports on the inner edge. The data inputs come from pair registers beside the lane, which
# are clocked ahead of the lane's mean. The controls pass the reset gating on the way.
set spine_data [get_ports {spine_uop_data* spine_ld_data*}]
set spine_controls [get_ports {spine_rst_n spine_uop_valid spine_ld_valid spine_st_credit}]
set spine_outputs [get_ports {spine_done* spine_ld_credit spine_st_valid spine_st_data*}]
set_input_delay {*}$outside -max 300 $spine_data
set_input_delay {*}$outside -min -45 $spine_data
set_input_delay {*}$outside -max 625 $spine_controls
set_input_delay {*}$outside -min -30 $spine_controls
set_output_delay {*}$outside -max 625 $spine_outputs
set_output_delay {*}$outside -min -5 $spine_outputs

# Scan ports pass through the spine like its other ports.
set_input_delay {*}$outside -max 625 [get_ports {scan_in* test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* test_mode}]
set_output_delay {*}$outside -max 625 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# spine_rst_n forces the port valids and readies to 0 without a clock. Its release comes on an
# edge at which the registers behind those ports already hold 0, so no timed event passes from
# the reset port straight to an output.
set_false_path -from [get_ports spine_rst_n] -to [all_outputs]
