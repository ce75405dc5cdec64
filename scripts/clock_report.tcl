source flow/setup.tcl
set mode $::env(QFE_MODE)
read_db $::env(QFE_CHECK_DB)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set failures 0
set checks 0

proc judge {ok what} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr failures
  }
}

proc examples {names} {
  expr {[llength $names] ? ": [lrange $names 0 2]" : ""}
}

# PARASITICS
if {[info exists ::env(QFE_SPEF)] && $::env(QFE_SPEF) ne ""} {
  read_spef $::env(QFE_SPEF)
  puts "parasitics: [file tail $::env(QFE_SPEF)]"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_clocks {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq "" || [llength [get_property $driver clocks]]} {
    lappend bare_clocks $name
  }
}
judge [expr {[llength $bare_clocks] == 0}] \
  "$mode: parasitics on every clock net ([llength $bare_clocks] clock drivers without[examples $bare_clocks])"

# CLOCK PIN ARRIVALS
# Each latency is the late arrival that report_arrival gives at the register's clock pin for the
# triggering source edge, derates included. report_clock_skew is not used, because it only pairs
# registers joined by a path and adds uncertainty and CRPR.
proc clock_arrivals {clock} {
  set period [get_property [get_clocks $clock] period]
  set found {}
  foreach {edge symbol offset} [list rise ^ 0.0 fall v [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      with_output_to_variable text {report_arrival -digits 3 $pin}
      set late ""
      foreach line [split $text "\n"] {
        if {[scan $line "($clock $symbol) r %s f %s" rising falling] != 2} {
          continue
        }
        foreach times [list $rising $falling] {
          set value [lindex [split $times :] 1]
          if {[string is double -strict $value] && ($late eq "" || $value > $late)} {
            set late $value
          }
        }
      }
      if {$late ne ""} {
        set late [expr {$late - $offset}]
      }
      set memory [string match fakeram7_* [get_property [get_property $pin instance] ref_name]]
      dict set found [get_full_name $pin] [list $late $memory]
    }
  }
  return $found
}

proc spread {arrivals} {
  if {![dict size $arrivals]} {
    return {0 0 0 none none}
  }
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] early_pin low
  lassign [lrange $ranked end-1 end] late_pin high
  list $low $high [expr {$high - $low}] $early_pin $late_pin
}

proc split_sinks {arrivals} {
  set registers {}
  set memories {}
  set unreached {}
  dict for {pin entry} $arrivals {
    lassign $entry late memory
    if {$late eq ""} {
      lappend unreached $pin
    } elseif {$memory} {
      dict set memories $pin $late
    } else {
      dict set registers $pin $late
    }
  }
  list $registers $memories $unreached
}

# SLOW AND FAST CORNERS
if {$corners in {slow fast}} {
  set skew_limit 80.0
  set insertion_limit 350.0

  # CORE CLOCK
  with_output_to_variable mux_text {report_arrival -digits 3 [get_pins $core_mux_output]}
  set mux_late ""
  foreach line [split $mux_text "\n"] {
    if {[scan $line "(ck_core ^) r %s f %s" rising falling] == 2} {
      set mux_late [lindex [split $rising :] 1]
    }
  }
  set mux_reached [string is double -strict $mux_late]
  if {!$mux_reached} {
    set mux_late 0.0
  }
  judge $mux_reached [format "%s: ck_core from %s reaches the mux output %s at %.1f ps" $mode $core_master $core_mux_output $mux_late]

  lassign [split_sinks [clock_arrivals ck_core]] registers memories unreached
  set register_count [dict size $registers]
  set memory_count [dict size $memories]
  set macro_count [llength [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]]
  judge [expr {$register_count > 0 && [llength $unreached] == 0}] \
    "$mode: ck_core reaches $register_count registers ([llength $unreached] unreached[examples $unreached])"
  judge [expr {$memory_count == $macro_count && $macro_count > 0}] \
    "$mode: ck_core reaches $memory_count of $macro_count SRAM clock pins"

  lassign [spread $registers] register_min register_max register_skew early_register late_register
  lassign [spread $memories] memory_min memory_max memory_skew early_memory late_memory
  judge [expr {$register_count && $register_skew <= $skew_limit}] \
    [format "%s: ck_core register skew %.1f ps at most %.0f (%.1f ps at %s to %.1f ps at %s)" \
    $mode $register_skew $skew_limit $register_min $early_register $register_max $late_register]
  judge [expr {$memory_count && $memory_skew <= $skew_limit}] \
    [format "%s: ck_core SRAM clock skew %.1f ps at most %.0f (%.1f ps at %s to %.1f ps at %s)" \
    $mode $memory_skew $skew_limit $memory_min $early_memory $memory_max $late_memory]

  # The SRAM paths are budgeted with one skew shared by both ends, so every SRAM pin is held against
  # the earliest and the latest register.
  set cross [expr {max($memory_max - $register_min, $register_max - $memory_min)}]
  set offset [expr {[tcl::mathop::+ 0.0 {*}[dict values $memories]] / max(1, $memory_count) \
    - [tcl::mathop::+ 0.0 {*}[dict values $registers]] / max(1, $register_count)}]
  judge [expr {$memory_count && $cross <= $skew_limit}] \
    [format "%s: SRAM clock pins against the registers, widest gap %.1f ps at most %.0f (SRAM mean %+.1f ps off the register mean)" \
    $mode $cross $skew_limit $offset]

  set insertion [expr {max($register_max, $memory_max)}]
  judge [expr {$register_count && $insertion <= $insertion_limit}] \
    [format "%s: ck_core insertion %.1f ps at most %.0f from %s (%.1f ps to the mux output)" \
    $mode $insertion $insertion_limit $core_master $mux_late]

  # BUS AND STREAM CLOCKS
  foreach clock {hclk ts_clk} {
    lassign [split_sinks [clock_arrivals $clock]] registers memories unreached
    set register_count [dict size $registers]
    judge [expr {$register_count > 0 && [llength $unreached] == 0}] \
      "$mode: $clock reaches $register_count registers ([llength $unreached] unreached[examples $unreached])"
    lassign [spread $registers] low high skew early_register late_register
    judge [expr {$register_count && $skew <= $skew_limit}] \
      [format "%s: %s register skew %.1f ps at most %.0f (%.1f ps at %s to %.1f ps at %s)" \
      $mode $clock $skew $skew_limit $low $early_register $high $late_register]
  }

# TYPICAL CORNER
} elseif {$corners eq "typical"} {
  set slew_limit 60.0
  set memories [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
  judge [expr {[llength $memories] > 0}] "$mode: [llength $memories] SRAMs at the typical corner"
  foreach memory $memories {
    set clock_pin ""
    foreach pin [get_pins -of_objects $memory] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} {
      judge 0 "$mode: [get_full_name $memory] has no clock pin"
      continue
    }
    set slew [get_property $clock_pin slew_max]
    judge [expr {$slew <= $slew_limit}] [format "%s: clock slew %.1f ps at most %.0f at %s" \
      $mode $slew $slew_limit [get_full_name $clock_pin]]
  }

} else {
  judge 0 "$mode: no clock limits at corner $corners (slow, fast or typical)"
}

puts "clock report $mode: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
