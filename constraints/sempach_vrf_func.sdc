# CLOCKS
create_clock -name clk -period 1041.667 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional use: no shift and no test control of the clock gates or reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# PIPE PORTS
set pipe_inputs [get_ports {fma_op_ready* alu_op_ready* fma_res_valid* fma_res_data* alu_res_valid* alu_res_data*}]
set pipe_outputs [get_ports {fma_op_valid* fma_op_a* fma_op_b* fma_op_c* alu_op_valid* alu_op_a* alu_op_b* fma_res_ready* alu_res_ready*}]
set_input_delay {*}$core_outside -max 420 $pipe_inputs
set_input_delay {*}$core_outside -min 0 $pipe_inputs
set_output_delay {*}$core_outside -max 420 $pipe_outputs
set_output_delay {*}$core_outside -min 0 $pipe_outputs

# MICRO-OP LINK
set_input_delay {*}$core_outside -max 520 [get_ports {uop_valid uop_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {uop_valid uop_data*}]
set_output_delay {*}$core_outside -max 520 [get_ports uop_ready]
set_output_delay {*}$core_outside -min 0 [get_ports uop_ready]

# LOAD AND STORE DATA
set_input_delay {*}$core_outside -max 570 [get_ports {ld_valid ld_data* st_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {ld_valid ld_data* st_ready}]
set_output_delay {*}$core_outside -max 570 [get_ports {ld_ready st_valid st_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ld_ready st_valid st_data*}]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 35 are clocked by clk and chain 36 by pclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max 420 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 420 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 420 [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max 420 [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]
# In functional use the scan outputs show the last flop of each chain, which nobody samples. The
# lanes' chains cross the die to reach the top edge, so these paths are left to the shift mode.
set_false_path -to [get_ports scan_out*]
# No flop takes its scan input while scan_en is 0, yet the scan input's setup is still checked.
# The wires from the top edge to the bottom pair alone take about 430 ps at SS, so the scan inputs
# get two cycles here and keep their hold check. The shift mode times them in full.
set_multicycle_path -setup 2 -from [get_ports scan_in*]
set_multicycle_path -hold 1 -from [get_ports scan_in*]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every path between them ends on a two-stage synchronizer or on a
# register loaded under a synchronized handshake, so it needs only a bound on its delay, which
# keeps the data of a handshake within one clk cycle of its request. Hold has no meaning across.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESET INPUTS
# rst_n and presetn are asynchronous pins that reach only the clears of the reset synchronizers.
# Each gets a bound and no hold check. Their delays count from the clock edge, not from the mean
# arrival at the registers. The bound ignores clock latency, and the tree's own (about 650 ps at
# SS) would otherwise be charged against it through the reference pin.
set_input_delay -clock clk -max 420 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 420 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
# Assertion passes a synchronizer's clear without a clock and forces the valids, readies and APB
# outputs low at once. The registers behind take the reset at a later edge, since it stays low
# for two edges at least, so the clear-to-output arc is not timed. Release is timed from the
# second stage's clock pin.
set_disable_timing -from RESETN -to QN [get_lib_cells */DFFASRHQNx*]

# RESET RELEASE
# Each lane forces its pipe and spine valids, readies, done bits and load credit low while
# spine_rst_n is low. The release comes on an edge at which the registers behind those ports
# already hold 0, so no timed event passes from spine_rst_n through a lane to a pipe port or to the
# spine registers behind those outputs. The lane's own constraints cut the same arcs, and an
# assertion in the lane checks the registers at every release.
set_false_path -through [get_pins u_lane_*/spine_rst_n] -to [all_outputs]
set_false_path -through [get_pins u_lane_*/spine_rst_n] \
  -through [get_pins {u_lane_*/spine_st_valid u_lane_*/spine_ld_credit u_lane_*/spine_done*}]
