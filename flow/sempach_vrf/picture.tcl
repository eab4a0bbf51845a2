read_lef $env(PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $env(PLATFORM)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(LANE_LEF)
read_def $env(DEF)

# Lanes, placed cells and blockages are drawn, and the routing layers of a routed layout. The
# grid and the taps would hide the plan at this scale.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists env(ROUTED)]} {
  set hidden {M1 M8 M9 V1 V7 V8}
}
# The documents take a coarser picture than the build folder (RESOLUTION in um per pixel).
set resolution 0.2
if {[info exists env(RESOLUTION)]} {
  set resolution $env(RESOLUTION)
}
set command [list save_image -resolution $resolution]
foreach layer $hidden {
  lappend command -display_option [list Layers/$layer false]
}
lappend command -display_option {Instances/Physical/* false}
lappend command $env(PNG)
{*}$command
