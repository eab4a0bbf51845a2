source flow/lib/common.tcl
open_stage floorplan

# SWAP
# Each DFFHQNx flop becomes the SDFHx of its size and threshold, under its own name, so that
# equivalence and sign-off still pair it with the RTL register. SDFH has the same QN output.
set chip [ord::get_db_block]
set scan_enable [[$chip findBTerm scan_en] getNet]
set swapped 0
foreach inst [$chip getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $chip $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the clock gates it infers low. In shift every gate must pass
# the clock, so each one joins scan_en, and a tie cell left without loads goes.
set released 0
foreach inst [$chip getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tied [$test_enable getNet]
  if {$tied eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr released
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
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
}
utl::info FLW 22 "$released clock gates joined to scan_en"

# Flops left without a scan twin would break the chains. The reset synchronizer stages keep
# their asynchronous clear and stay off the chains, because no scan flop has one.
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $name] && ![string match ICG* $name] && ![string match DFFASRHQN* $name]} {
    utl::error FLW 20 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 21 "$swapped flops swapped for scan flops"

save_stage scan_swap
