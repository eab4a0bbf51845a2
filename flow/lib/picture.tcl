# The picture is drawn from the DEF, since the drawing tool cannot read the router's database.
set platform $env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(DEF)

# DISPLAY
# The supply grid and the signal wires would cover the cells and macros, so both are left out,
# with the taps and fill. Routed layouts in the build folder keep the signal wires (ROUTED).
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
}
if {![info exists env(ROUTED)]} {
  lappend options {{Shape Types/Routing/Segments} false} {{Shape Types/Routing/Vias} false}
}
# Names are drawn at a fixed size and cannot be read once the picture is scaled down (NAMES=0).
if {[info exists env(NAMES)] && !$env(NAMES)} {
  lappend options {Misc/Instances/Names false}
}

# RESOLUTION is in um per pixel.
set resolution 0.05
if {[info exists env(RESOLUTION)]} {
  set resolution $env(RESOLUTION)
}
set command [list save_image -resolution $resolution]
foreach option $options {
  lappend command -display_option $option
}
lappend command $env(PNG)
{*}$command
