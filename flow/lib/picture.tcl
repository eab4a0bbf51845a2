source flow/lib/read_def.tcl

# KEEP-OUT OUTLINE
# The drawing tool draws no rulers without its window, so the outline of each placement blockage
# (the monitor keep-out) is drawn as a special wire on M3 of a net of its own, which stays in this
# session and is never written. The documents' pictures draw no other M3 shape. The outline lies
# just outside the box, since the keep-out's obstructions on M4 and M5 are drawn over M3. The top's
# rules ask for it (OUTLINE_BLOCKAGES).
if {[info exists env(OUTLINE_BLOCKAGES)]} {
  set chip [ord::get_db_block]
  set dbu [$chip getDbUnitsPerMicron]
  set outline_layer [[ord::get_db_tech] findLayer M3]
  set outline_width [expr {round(2.0 * $dbu)}]
  set outline_net [odb::dbNet_create $chip keep_out_outline]
  $outline_net setSpecial
  set outline [odb::dbSWire_create $outline_net ROUTED]
  foreach blockage [$chip getBlockages] {
    set box [$blockage getBBox]
    set left [expr {[$box xMin] - $outline_width}]
    set bottom [expr {[$box yMin] - $outline_width}]
    set right [expr {[$box xMax] + $outline_width}]
    set top [expr {[$box yMax] + $outline_width}]
    odb::dbSBox_create $outline $outline_layer $left $bottom $right [$box yMin] STRIPE
    odb::dbSBox_create $outline $outline_layer $left [$box yMax] $right $top STRIPE
    odb::dbSBox_create $outline $outline_layer $left $bottom [$box xMin] $top STRIPE
    odb::dbSBox_create $outline $outline_layer [$box xMax] $bottom $right $top STRIPE
  }
}

# DISPLAY
# The supply grid and the signal wires would cover the cells, macros and lanes, so both are left
# out, with the taps and fill. Routed layouts in the build folder keep the signal wires (ROUTED).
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
