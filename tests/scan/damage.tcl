source flow/setup.tcl
source tests/scan/trace.tcl
read_db $::env(QFE_SCAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(QFE_SCAN_FAULT)

proc chain_flop {block port fraction} {
  lassign [trace_chain $block $port] status elements
  if {$status ne "ok"} {
    error "chain $port: $elements"
  }
  set flops {}
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      lappend flops [lindex $element 1]
    }
  }
  return [lindex $flops [expr {int([llength $flops] * $fraction)}]]
}

proc tie_low {block db pin} {
  set name "damage_tie_[[$pin getInst] getName]"
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm L] connect $net
  $pin disconnect
  $pin connect $net
}

# DAMAGE
switch -- $fault {
  swap {
    set first [[chain_flop $block 3 0.33] findITerm SI]
    set second [[chain_flop $block 40 0.66] findITerm SI]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "damage: SI of [[$first getInst] getName] and [[$second getInst] getName] exchanged"
  }
  tie {
    set pin [[chain_flop $block 20 0.5] findITerm SI]
    tie_low $block $db $pin
    puts "damage: SI of [[$pin getInst] getName] tied low"
  }
  enable {
    set pin [[chain_flop $block 50 0.5] findITerm SE]
    tie_low $block $db $pin
    puts "damage: SE of [[$pin getInst] getName] tied low"
  }
  default {
    error "unknown fault $fault"
  }
}

write_verilog $::env(QFE_SCAN_NETLIST)
set out [open $::env(QFE_SCAN_CHAINS) w]
write_chains $block $out
close $out
