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

# Fill and taps would hide the cells at this scale.
# The documents take a coarser picture than the build folder (RESOLUTION in um per pixel).
set resolution 0.05
if {[info exists env(RESOLUTION)]} {
  set resolution $env(RESOLUTION)
}
save_image -resolution $resolution -display_option {Instances/Physical/* false} $env(PNG)
