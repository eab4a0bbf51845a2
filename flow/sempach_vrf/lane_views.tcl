set platform $env(PLATFORM)
set corner $env(CORNER)
set views $env(VIEWS_DIR)

# LIBRARIES
# One corner a session, or every view would get the slow corner's clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# LANE
# A lane past its clock tree is timed with propagated clocks, so that the views carry its insertion
# delay, and a routed lane with extracted wires.
set stage [file rootname [file tail $env(LANE_DB)]]
read_db $env(LANE_DB)
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $env(VIEWS_SDC)
source $platform/setRC.tcl
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# VIEWS
set name [string tolower $corner]
write_timing_model -library_name vrf_lane_$name $views/vrf_lane_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/vrf_lane.lef
}
