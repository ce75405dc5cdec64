read_db $::env(QFE_CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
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

# CELLS BY THRESHOLD
# Taps, fillers, decaps and macros are left out. Tie cells count like any other standard cell.
set skipped {taps 0 fillers 0 macros 0}
set count {RVT 0 LVT 0 SLVT 0}
set area {RVT 0.0 LVT 0.0 SLVT 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr skipped macros
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr skipped taps
    continue
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr skipped fillers
    continue
  }
  switch -glob -- $name {
    *_ASAP7_75t_R { set vt RVT }
    *_ASAP7_75t_L { set vt LVT }
    *_ASAP7_75t_SL { set vt SLVT }
    default {
      lappend unknown $name
      continue
    }
  }
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
puts [format "cells: %d standard cells, %.1f um2 (left out: %d taps, %d fillers and decaps, %d macros)" \
  $cells $cell_area [dict get $skipped taps] [dict get $skipped fillers] [dict get $skipped macros]]
foreach vt {RVT LVT SLVT} {
  puts [format "cells: %-4s %7d  %5.1f%%  %9.1f um2  %5.1f%% of area" $vt [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / max(1, $cells)}] [dict get $area $vt] \
    [expr {100.0 * [dict get $area $vt] / max(1.0, $cell_area)}]]
}

# LIMITS
judge [expr {$cells > 0}] "$cells standard cells counted"
judge [expr {[llength $unknown] == 0}] "every cell of a known threshold ([llength $unknown] others[expr {[llength $unknown] ? ": [lrange [lsort -unique $unknown] 0 4]" : ""}])"
set share [expr {100.0 * [dict get $count SLVT] / max(1, $cells)}]
judge [expr {$cells > 0 && $share <= 35.0}] [format "SLVT share %.1f%% of cells at most 35%% (%d of %d)" $share [dict get $count SLVT] $cells]

puts "cell check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
