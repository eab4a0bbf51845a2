source flow/lib/read_def.tcl

# VIA RESISTANCE
# Neither the technology LEF nor the extraction rules give the cuts a resistance. Sign-off sets
# the platform's values, which setRC.tcl gives in kilohms, on the database before it extracts.
set channel [open $platform/setRC.tcl]
foreach {- layer kilohms} [regexp -all -inline {set_layer_rc -via (\w+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
}
close $channel

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(SPEF)
