source flow/setup.tcl
read_db $::env(QFE_RESET_DB)
set block [ord::get_db_block]
set limit 200000

# Verilog name of a net as the netlist writer spells it
proc verilog_name {net} {
  set name [$net getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $name]} {
    return $name
  }
  return "\\[string map {\\ {}} $name] "
}

# FAN-IN CONE
# Every net above the named outputs, through logic, flops and macros, up to the limit. Scan inputs are
# left out, because they are not selected with scan_en low.
set queue {}
set starts {}
foreach port $::env(QFE_TRACE_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*" $name]} {
      lappend queue [$bterm getNet]
      lappend starts "start [[$bterm getNet] getId] $name"
    }
  }
}
if {[llength $starts] == 0} {
  error "none of the ports $::env(QFE_TRACE_PORTS) found"
}
set seen {}
foreach net $queue {
  dict set seen [$net getId] 1
}
set graph [open $::env(QFE_TRACE_DIR)/cone.txt w]
puts $graph [join $starts \n]
set probes [open $::env(QFE_TRACE_DIR)/trace.sv w]
puts $probes "module reset_x_trace;\n\n  task automatic dump();"
for {set i 0} {$i < [llength $queue] && $i < $limit} {incr i} {
  set net [lindex $queue $i]
  puts $probes "    \$display(\"trace %b [$net getId]\", reset_x_tb.dut.[verilog_name $net]);"
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    puts $graph "[$net getId] port - [verilog_name $net]"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] ? "flop" : "logic"}]
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "SI"} {
      set input [$pin getNet]
      lappend inputs [$input getId]
      if {![dict exists $seen [$input getId]]} {
        dict set seen [$input getId] 1
        lappend queue $input
      }
    }
  }
  puts $graph "[$net getId] $kind [$inst getName] [join $inputs ,]"
}
puts $probes "  endtask\n\nendmodule"
close $probes
close $graph
