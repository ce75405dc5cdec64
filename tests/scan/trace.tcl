# CELL CLASSES
proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}

proc is_storage {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]}]
}

# Buffers and inverters that repair or hold fixing may put into a chain or a scan_en tree.
proc repeater_sense {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB|CKBUF)} $name]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return 1
  }
  return -1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# CLOCK DOMAINS
# The clock ports above a net, through buffers, muxes and the clock pin of each ICG. Register outputs
# end the walk, so gate enables and mux selects drop out. Results are kept per net.
proc clock_ports {net} {
  global clock_memo
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  set clock_memo($key) {}
  set ports {}
  set port [input_port $net]
  if {$port ne ""} {
    lappend ports $port
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set ports [concat $ports [clock_ports [[$inst findITerm CLK] getNet]]]
    } elseif {![is_storage $master]} {
      foreach pin [input_pins $inst] {
        set ports [concat $ports [clock_ports [$pin getNet]]]
      }
    }
  }
  set clock_memo($key) [lsort -unique $ports]
  return $clock_memo($key)
}

proc domain_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return none
  }
  set functional {}
  foreach port [clock_ports [$pin getNet]] {
    if {$port ni {ck_scan scan_mode}} {
      lappend functional $port
    }
  }
  switch -- [join $functional ,] {
    ck_a,ck_b { return ck_core }
    hclk { return hclk }
    ts_clk { return ts_clk }
    ck_a { return raw_ck_a }
    ck_b { return raw_ck_b }
    "" { return none }
  }
  return [join $functional +]
}

# SOURCE OF AN ENABLE
# Walks up from an input pin through repeaters to a port or other driver; returns the port (or the
# driving cell) and the number of inversions on the way.
proc enable_source {pin} {
  set net [$pin getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} {
      return [list $port $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list undriven $inversions]
    }
    set inst [$driver getInst]
    set sense [repeater_sense [$inst getMaster]]
    if {$sense < 0} {
      return [list [[$inst getMaster] getName] $inversions]
    }
    incr inversions $sense
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  return [list unconnected $inversions]
}

# ONE CHAIN
# Follows the chain from its scan_out port back to scan_in, through the SI pin of each scan flop and
# through repeaters. Returns the elements in shift order (scan_in first), or an error text.
proc trace_chain {block port} {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set net [$bterm getNet]
  set elements {}
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list error "unconnected link"]
    }
    set source [input_port $net]
    if {$source ne ""} {
      if {$source ne "scan_in\[$port\]"} {
        return [list error "reaches $source"]
      }
      return [list ok [lreverse $elements]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list error "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $seen [$inst getName]]} {
      return [list error "loop at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    if {[is_scan_flop $master] && [[$driver getMTerm] getName] eq "QN"} {
      lappend elements [list flop $inst]
      set net [[$inst findITerm SI] getNet]
      continue
    }
    set sense [repeater_sense $master]
    if {$sense < 0} {
      return [list error "driven by [$master getName] [$inst getName]"]
    }
    lappend elements [list [expr {$sense ? "inverter" : "buffer"}] $inst]
    set net [[lindex [input_pins $inst] 0] getNet]
  }
}

# CHAIN LIST
# One line a record: a header per chain, its flops and repeaters in shift order, then the clock
# gates and the scan enables.
proc write_chains {block out} {
  set port 0
  set chained 0
  while {[$block findBTerm "scan_out\[$port\]"] ne "NULL"} {
    lassign [trace_chain $block $port] status elements
    if {$status ne "ok"} {
      puts $out "broken $port $elements"
      incr port
      continue
    }
    set length 0
    set inversions 0
    set domains {}
    set lines {}
    foreach element $elements {
      lassign $element kind inst
      set master [[$inst getMaster] getName]
      if {$kind eq "flop"} {
        set domain [domain_of $inst]
        lappend domains $domain
        lappend lines "flop $port $length $domain $master [$inst getName]"
        incr length
        incr inversions
      } else {
        lappend lines "$kind $port $master [$inst getName]"
        if {$kind eq "inverter"} {
          incr inversions
        }
      }
    }
    incr chained $length
    puts $out "chain $port $length $inversions [join [lsort -unique $domains] ,]"
    puts $out [join $lines \n]
    incr port
  }

  set scan_flops 0
  set off_enable 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lassign [enable_source [$inst findITerm SE]] source inversions
      puts $out "gate [domain_of $inst] $source $inversions [$master getName] [$inst getName]"
    } elseif {[is_scan_flop $master] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
      lassign [enable_source [$inst findITerm SE]] source inversions
      if {$source ne "scan_en" || $inversions % 2} {
        puts $out "enable [domain_of $inst] $source $inversions [$inst getName]"
        incr off_enable
      }
    }
  }
  puts $out "total $port chains $scan_flops scan_flops $chained chained $off_enable off_enable"
}
