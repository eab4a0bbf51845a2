# DESIGN
set design sempach_vrf
set func_sdc constraints/sempach_vrf_func.sdc
set macro_lefs [list $env(LANE_LEF)]
# The register file's Liberty is read only for the constraints that name it inside the lanes.
set macro_libs [list $env(LANE_LIB) $platform/lib/NLDM/fakeregfile_128x64.lib]
set corner_macro_libs [dict create \
  slow [list $env(LANE_LIB) $platform/lib/NLDM/fakeregfile_128x64.lib] \
  fast [list $env(LANE_LIB_FAST) $platform/lib/NLDM/fakeregfile_128x64.lib]]

# OUTLINE
set die_width 294.0                    ;# spine of 40 um between the lane columns
set die_height 590.0
set side_strip 5.0                     ;# pipe port buffers along each long edge
set top_strip 30.0                     ;# top-edge ports, their buffers and input registers
set channel 6.0                        ;# between pairs
set lane_step 0.192                    ;# common step of the M4 to M7 tracks
set row_halo 1.0                       ;# rows kept back from the lanes
set tap_distance 25

# MONITOR KEEP-OUT
set monitor_size 15.0
set monitor_inset 5.0                  ;# from the spine's left edge
set monitor_layers {M1 M2 M3 M4 M5}

# PINS AND LAYERS
set signal_layers M2-M7
set pin_depth 0.5
set pin_band 1.5                       ;# along the top edge, without rows or straps
set pin_table doc/pins/sempach_vrf.csv
# A leaf net of the lanes' clock pins whose global route strays from them gets straight guides in
# the global route stage, in a row on M4, the pins' layer, and a column on M5 (flow/lib/groute.tcl).
set block_clock_guides {M4 M5}

# CLOCK TRUNK
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 75.0                    ;# longest wire between trunk buffers
set trunk_spacing 4                     ;# times each layer's spacing, on the trunk's nets

# PLACEMENT
set place_density 0.55
# The input buffers are delay cells, since every input may change right after the edge and the top
# edge's input registers take their hold from them. With plain buffers there, hold repair behind
# them cost those registers 55 ps of setup. The output buffers drive the port's 10 fF and are the
# size that the lane's budgets assume at its pins. As delay cells they took 87 ps at SS, and the
# pipe outputs of the lower pairs missed their budget by up to 9.7 ps.
set input_port_buffer HB1xp67_ASAP7_75t_SL
set output_port_buffer BUFx4_ASAP7_75t_L

# REPAIR
# Hold slack kept over the 8 ps of uncertainty. Ahead of the route the estimates read the pipe
# outputs' hold up to 16 ps worse than extraction does, since the spine registers that the output
# delays count from sit behind the deepest trees. Only ends that miss by more are repaired there,
# and the ECO stage repairs the rest on extracted wires, with a margin for the lanes' registers,
# which the output delays count from in flat timing.
set hold_margin_estimated -10   ;# ps
set hold_margin_extracted 4     ;# ps
