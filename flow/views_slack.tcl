source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set mode $::env(QFE_MODE)
set corner $::env(QFE_CORNERS)
set sdc $::env(QFE_VIEWS_SDC)
read_db $::env(QFE_VIEWS_DB)
read_spef $::env(QFE_VIEWS_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS
# The project's SDC comes with its helper; a generated clock whose pin this layout lacks is left out,
# as the integrator SDC leaves it out. The integrator SDC is read as it stands.
if {$sdc eq "constraints/$mode.sdc"} {
  rename create_generated_clock create_generated_clock_on_pins
  proc create_generated_clock {args} {
    if {![llength [lindex $args end]]} {
      puts "slack: generated clock left out, its pin is absent: $args"
      return
    }
    uplevel 1 [list create_generated_clock_on_pins {*}$args]
  }
} else {
  set port_corner $corner
}
read_sdc $sdc
read_spef $::env(QFE_VIEWS_SPEF)

# WORST SLACK BY CLOCK
# The worst path of each path group, named by the clock at its end.
foreach {check extreme} {setup max hold min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $extreme -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set clock [get_name $clock]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  if {![dict size $worst]} {
    error "slack: no $check path reported"
  }
  foreach clock [lsort [dict keys $worst]] {
    puts [format "slack %s %s %s %s %.4f" $mode $corner $check $clock [dict get $worst $clock]]
  }
}

# WORST SLACK BY PORT
# Every data port with a timed path, so that a figure that is off shows even where it is not a clock's worst.
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check extreme} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $extreme -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      puts [format "port %s %s %s %s %.4f" $mode $corner $check [get_full_name $port] $worst]
    }
  }
}
