source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set mode $::env(QFE_MODE)
set corner $::env(QFE_CORNERS)
set report $::env(QFE_VIEWS_REPORT)
read_db $::env(QFE_VIEWS_DB)

# PROJECT CONSTRAINTS
# A generated clock whose pin this layout lacks is left out, as the integrator SDC leaves it out.
rename create_generated_clock create_generated_clock_on_pins
proc create_generated_clock {args} {
  if {![llength [lindex $args end]]} {
    puts "flat ports: generated clock left out, its pin is absent: $args"
    return
  }
  uplevel 1 [list create_generated_clock_on_pins {*}$args]
}
read_spef $::env(QFE_VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {[info exists ::env(QFE_VIEWS_NOMINAL)] && $::env(QFE_VIEWS_NOMINAL)} {
  unset_timing_derate
}
read_spef $::env(QFE_VIEWS_SPEF)

# PATHS FROM AND TO EACH DATA PORT
# The worst path of each path group, early and late, as the view's arcs take the worst of each clock.
set channel [open $report w]
puts $channel "\["
set first 1
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach edge {rise fall} {
    set side [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    with_output_to_variable text {
      report_checks $side [get_ports $name] -path_delay min_max -group_path_count 1 -endpoint_path_count 1 -format json -digits 6
    }
    # The timer's messages land in the same text.
    set text [join [lsearch -all -inline -not -regexp [split $text \n] {^\[(WARNING|INFO)}] \n]
    if {[string trim $text] eq ""} {
      set text null
    }
    if {!$first} { puts $channel "," }
    set first 0
    puts $channel "{\"port\": \"$name\", \"direction\": \"$direction\", \"edge\": \"$edge\", \"report\": $text}"
  }
}
puts $channel "\]"
close $channel
puts "flat ports $mode $corner: [llength [get_ports *]] ports reported to $report"
