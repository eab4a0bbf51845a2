source flow/lib/common.tcl
open_stage global_place

# ORDER
# The block's scan file gives each chain's flops in order, as a dict from chain number to flops.
source flow/$block/scan.tcl

# STITCH
# SDFH has only QN, so the chain inverts at every flop.
dict for {chain flops} $chains {
  set in_port [$chip findBTerm scan_in\[$chain\]]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $chip [$in_port getName]]
    $in_port connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low. The port leaves that net, and a tie cell that then drives
  # nothing is removed.
  set out_port [$chip findBTerm scan_out\[$chain\]]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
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
  set last [[lindex $flops end] findITerm QN]
  set out_net [$last getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $chip scan_out_$chain]
    $last connect $out_net
  }
  $out_port connect $out_net
  utl::info FLW 30 "chain $chain: [llength $flops] flops"
}

# Nothing may be left open on a scan input.
foreach inst [$chip getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 31 "[$inst getName] is on no chain"
  }
}

save_stage scan_stitch
