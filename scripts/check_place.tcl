# Fails the placed design on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply, in every mode.
source flow/setup.tcl
read_db $::env(QFE_CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok what} {
  global failures
  if {$ok} {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr failures
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 11}] "[llength $macros] macros placed"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
  set overlaps 0
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      incr overlaps
    }
  }
  judge [expr {$inside && $on_grid && $fixed && !$overlaps}] "macro [$inst getName] legal"
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
judge [expr {$loose == 0}] "every supply pin connected ($loose loose)"
foreach net {VDD VSS} {
  judge [expr {![catch {check_power_grid -net $net} message]}] "grid of $net connected"
}

# CONSTRAINTS OF ONE MODE
# A name that matches nothing is only a warning in the timer, so the make target also fails on those
# warnings in this log.
set mode $::env(QFE_MODE)
source $platform_dir/setRC.tcl
read_sdc constraints/$mode.sdc
estimate_parasitics -placement
check_setup -verbose -no_clock -multiple_clock -generated_clocks -loops

# In the functional modes scan_in is an asynchronous input bounded by set_max_delay, which the timer
# lists as unconstrained at the first flop of each chain. A forwarded clock's port carries a clock,
# not data, and is listed too. Every other endpoint must be constrained.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set listing [file join [file dirname $::env(QFE_CHECK_DB)] logs check_place_${mode}_endpoints.txt]
check_setup -verbose -unconstrained_endpoints > $listing
set handle [open $listing]
set others {}
foreach line [split [read $handle] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning:* $pin] || $pin in $clock_ports} {
    continue
  }
  set inst [lindex [split $pin /] 0]
  set first_of_chain 0
  if {[string match */SI $pin]} {
    set si_net [[[ord::get_db_block] findInst $inst] findITerm SI]
    foreach bterm [[$si_net getNet] getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        set first_of_chain 1
      }
    }
  }
  if {!$first_of_chain} {
    lappend others $pin
  }
}
close $handle
judge [expr {[llength $others] == 0}] "$mode: no unconstrained endpoint beyond the chain inputs ([lrange $others 0 4])"
judge 1 "$mode constraints read"
puts "place check: $failures failed"
if {$failures} {
  exit 1
}
