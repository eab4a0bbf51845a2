# gatesyn script: gatesyn tools/synth.tcl, with the design in the environment (tools.mk).
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# LIBRARIES
# The first library sets the units, and the macros come last.
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
set_thread_count $env(SYNTH_THREADS)

# The spine's store buffers are one array of over 6,000 bits, above the default limit.
set_memory_limit 8192

# SOURCES
read_rtl -top $top {*}$env(SYNTH_RTL)

# REGISTERS
# Registers keep their names, polarity and count, so that sign-off and eqcheck pair them with
# the RTL, and scan swaps each one for a scan flop of the same value.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set gating [list -cells $env(SYNTH_CLOCK_GATE)]
if {$env(SYNTH_UNGATED) ne ""} {
  lappend gating -except $env(SYNTH_UNGATED)
}
set_clock_gating {*}$gating

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -stages $out/synth_stages
write_hints $out/synth_hints
report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 10 > $out/synth_paths.rpt
write_netlist $out/synth.v
