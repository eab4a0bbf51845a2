source flow/lib/common.tcl
open_stage global_place

# ORDER
# The chains split the lane into four horizontal strips of equal flop count. Each strip is walked
# in columns of 4 um from the inner edge outwards, up one column and down the next.
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
set chains 4
set column_width [expr {4 * $dbu}]
set flops {}
foreach inst [$chip getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip {}
  foreach flop [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend strip [list $inst $column $key]
  }
  set strip [lsort -integer -index 1 [lsort -integer -index 2 $strip]]

  # STITCH
  # SDFH has only QN, so the chain inverts at every flop.
  set previous [[$chip findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $chip scan_in\[$chain\]]
    [$chip findBTerm scan_in\[$chain\]] connect $previous
  }
  foreach flop $strip {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The port leaves that net, and a tie that then drives nothing goes.
  set out [$chip findBTerm scan_out\[$chain\]]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  set last [[lindex $strip end 0] findITerm QN]
  set out_net [$last getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $chip scan_out_$chain]
    $last connect $out_net
  }
  $out connect $out_net
  utl::info FLW 30 "chain $chain: [llength $strip] flops"
}

# Nothing may be left open on a scan input.
foreach inst [$chip getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 31 "[$inst getName] is on no chain"
  }
}

save_stage scan_stitch
