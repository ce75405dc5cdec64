source flow/setup.tcl
set mode $::env(QFE_MODE)
set corner $::env(QFE_CORNERS)
read_db $::env(QFE_CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
read_spef $::env(QFE_SPEF)

# MIDWAY ARRIVALS
# report_arrival gives early:late for each source edge; a register's arrival is taken midway between
# them, for the rising edge of the clock named.
proc midway {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[scan $line "($clock ^) r %s f %s" rising falling] == 2} {
      lassign [split $rising :] early late
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  return ""
}

proc mean_arrival {clock pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set value [midway $pin $clock]
    if {$value ne ""} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival of $clock at [llength $pins] pins"
  }
  list [expr {$total / $count}] $count
}

proc register_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -rise_clock $clock -clock_pins]] {
    if {![string match fakeram7_* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# One path per path group comes back; the worst of them counts.
proc worst_slack_from {ports delay} {
  set slacks [lmap path [find_timing_paths -from $ports -path_delay $delay] {get_property $path slack}]
  if {![llength $slacks]} {
    error "no $delay path from [get_full_name [lindex $ports 0]]"
  }
  tcl::mathfunc::min {*}$slacks
}

proc figure {name value {count ""}} {
  global mode corner
  puts [format "figure %s %s %s %.1f %s" $mode $corner $name $value $count]
}

# CORE CLOCK AND SMP_CLK
lassign [mean_arrival ck_core [register_pins ck_core]] core_mean core_count
figure ck_core_registers $core_mean $core_count
set pin_arrival [midway [get_ports smp_clk] smp_clk]
if {$pin_arrival eq ""} {
  error "no arrival of smp_clk at its port"
}
figure smp_clk_pin $pin_arrival
figure smp_clk_after_registers [expr {$pin_arrival - $core_mean}]

# SAMPLE PATHS
set sample_ports [get_ports {smp_i[*] smp_q[*] smp_valid}]
foreach {delay label} {max setup min hold} {
  figure sample_$label [worst_slack_from $sample_ports $delay]
}

# BUS, STREAM AND SCAN CLOCKS
# In shift the hclk and ts_clk registers run on ck_scan. plan_a writes their names, so that shift
# measures the same flops.
set bus_list $::env(QFE_BUS_LIST)
if {$mode ne "shift"} {
  set names {}
  foreach clock {hclk ts_clk} {
    set pins [register_pins $clock]
    lassign [mean_arrival $clock $pins] mean count
    figure ${clock}_registers $mean $count
    foreach pin $pins {
      lappend names [get_full_name $pin]
    }
  }
  if {$mode eq "plan_a"} {
    set file [open $bus_list w]
    puts $file [join $names "\n"]
    close $file
  }
} else {
  set file [open $bus_list]
  set pins [get_pins [split [string trim [read $file]] "\n"]]
  close $file
  lassign [mean_arrival ck_scan $pins] mean count
  figure ck_scan_bus_registers $mean $count
  foreach {delay label} {max setup min hold} {
    figure scan_en_$label [worst_slack_from [get_ports scan_en] $delay]
  }
}
