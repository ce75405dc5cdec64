source flow/setup.tcl
read_db $::env(QFE_RESET_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# RESET CUT
# The synchronous reset of one flop is cut where it enters the flop's input logic: every pin in that
# logic that carries the reset synchronizer's output is tied to the value it has with the reset
# released. QN is low when the reset is released, so the tie level follows the inversions after it.
if {[info exists ::env(QFE_RESET_CUT)]} {
  lassign $::env(QFE_RESET_CUT) flop_pattern source_pattern
  set flop [find_inst $block $flop_pattern]
  set source [find_inst $block $source_pattern]

  set level([[[$source findITerm QN] getNet] getId]) 0
  set front [list [[$source findITerm QN] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          set level([$next getId]) [expr {$level([$net getId]) ^ [is_inverter $inst]}]
          lappend front $next
        }
      }
    }
  }

  set cut 0
  set seen {}
  set front [list [[$flop findITerm D] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set input [$pin getNet]
      if {[info exists level([$input getId])]} {
        set master [expr {$level([$input getId]) ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set name "cut_reset_$cut"
        set tie [odb::dbInst_create $block [$db findMaster $master] $name]
        set tie_net [odb::dbNet_create $block "${name}_net"]
        foreach tie_pin [$tie getITerms] {
          if {[$tie_pin isOutputSignal]} {
            $tie_pin connect $tie_net
          }
        }
        $pin disconnect
        $pin connect $tie_net
        puts "cut: [$inst getName] [[$pin getMTerm] getName] tied by $master"
        incr cut
      } else {
        lappend front $input
      }
    }
  }
  if {$cut == 0} {
    error "no reset input found ahead of [$flop getName]"
  }
}

write_verilog $::env(QFE_RESET_NETLIST)
