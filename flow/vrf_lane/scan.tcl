# ORDER
# The chains split the lane into four horizontal strips of equal flop count. Each strip is walked
# in columns of 4 um from the inner edge outwards, up one column and down the next.
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
set column_width [expr {4 * $dbu}]
set flops {}
foreach inst [$chip getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {([llength $flops] + 3) / 4}]

set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set strip {}
  foreach flop [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend strip [list $inst $column $key]
  }
  dict set chains $chain [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $strip]] {lindex $flop 0}]
}
