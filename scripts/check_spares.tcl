# Holds the spare cells of a placed database to their count, mix, ties, dont_touch and spread.
source flow/setup.tcl
source flow/scan_procs.tcl
read_db $::env(QFE_CHECK_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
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

set kinds {inv buf nand2 nor2 aoi21 oai21 aoi22 oai22 ao22 sdff}
set region_of_top {
  u_sample_in demod u_channelizer demod u_demod_front demod u_demod_core demod
  u_fec_front fec u_deinterleaver fec u_rs_decoder fec
}
set bin [expr {int(10 * $dbu)}]

# CELLS
set spares {}
set ties {}
set design_cells 0
array set population {}
array set named {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[regexp {^spare_([a-z0-9]+)_[0-9]{4}$} [$inst getName] -> kind]} {
    if {$kind eq "tielo"} {
      lappend ties $inst
    } else {
      lappend spares [list $kind $inst]
    }
    continue
  }
  incr design_cells
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $bin}]
  set row [expr {($y - [$core yMin]) / $bin}]
  incr population($column,$row)
  set top [lindex [split [$inst getName] .] 0]
  if {[dict exists $region_of_top $top]} {
    incr named($column,$row,[dict get $region_of_top $top])
  } elseif {[string match u_* $top]} {
    incr named($column,$row,other)
  }
}

# Region of a point: the most named cells in the 40 um square around it.
proc region_at {x y} {
  global named core bin
  set column [expr {($x - [$core xMin]) / $bin}]
  set row [expr {($y - [$core yMin]) / $bin}]
  set best other
  set most 0
  foreach region {demod fec other} {
    set count 0
    for {set i [expr {$column - 2}]} {$i <= $column + 2} {incr i} {
      for {set j [expr {$row - 2}]} {$j <= $row + 2} {incr j} {
        if {[info exists named($i,$j,$region)]} {
          incr count $named($i,$j,$region)
        }
      }
    }
    if {$count > $most} {
      set best $region
      set most $count
    }
  }
  return $best
}

# GROUPS
# A group is a spare tie cell and the spares on its net.
set groups {}
set tie_nets {}
foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] 1
  }
  lassign [$tie getLocation] x y
  lappend groups [list $x $y [region_at $x $y]]
}

# COUNT AND MIX
set area 0.0
set count {}
set table {}
set free 0
set used {}
set untied {}
set touch_wrong {}
set unclocked {}
set chained {}
foreach tie $ties {
  set master [$tie getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {![$tie isDoNotTouch]} {
    lappend touch_wrong [$tie getName]
  }
}
foreach spare $spares {
  lassign $spare kind inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict incr count $kind
  lassign [$inst getLocation] x y
  dict incr table [region_at $x $y],$kind

  # A spare is in use once its output drives a net; its inputs are then the ECO's.
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set in_use 1
    }
  }
  if {$in_use} {
    lappend used [$inst getName]
    continue
  }
  incr free
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ($kind eq "sdff" && [[$iterm getMTerm] getName] eq "CLK")} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
      lappend untied [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$kind eq "sdff"} {
    if {[$inst isDoNotTouch]} {
      lappend touch_wrong [$inst getName]
    }
    if {[clock_domain $inst] ne "ck_core"} {
      lappend unclocked [$inst getName]
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend touch_wrong [$inst getName]
  }
}

# Tie nets feed spares alone.
set foreign {}
foreach net_name [dict keys $tie_nets] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend foreign [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}

set spare_count [llength $spares]
set share [expr {100.0 * $spare_count / max(1, $design_cells)}]
puts [format "spares: %d gates and flops, %d tie cells, %.1f um2, %.2f%% of %d design cells" \
  $spare_count [llength $ties] $area $share $design_cells]
puts [format "spares: %-6s %6s %6s %6s %6s" kind demod fec other total]
foreach kind [concat $kinds tielo] {
  set line [format "spares: %-6s" $kind]
  set sum 0
  foreach region {demod fec other} {
    if {$kind eq "tielo"} {
      set number [llength [lsearch -all -index 2 $groups $region]]
    } else {
      set number [expr {[dict exists $table $region,$kind] ? [dict get $table $region,$kind] : 0}]
    }
    append line [format " %6d" $number]
    incr sum $number
  }
  puts [format "%s %6d" $line $sum]
}
if {[llength $used]} {
  puts "spares: [llength $used] in use ([lrange $used 0 9])"
}

judge [expr {$share >= 0.8 && $share <= 1.5}] [format "spare gates and flops %.2f%% of the design cells, 0.8%% to 1.5%%" $share]
foreach kind $kinds {
  set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  judge [expr {$number >= 10}] "$number spare $kind cells, at least 10"
}
judge [expr {[llength $untied] == 0}] "every input of a free spare on a spare tie net ([llength $untied] not[expr {[llength $untied] ? ": [lrange $untied 0 4]" : ""}])"
judge [expr {[llength $foreign] == 0}] "spare tie nets feed spares only ([llength $foreign] others[expr {[llength $foreign] ? ": [lrange $foreign 0 4]" : ""}])"
judge [expr {[llength $touch_wrong] == 0}] "spare gates and ties dont_touch, spare flops not ([llength $touch_wrong] wrong[expr {[llength $touch_wrong] ? ": [lrange $touch_wrong 0 4]" : ""}])"
judge [expr {[llength $unclocked] == 0}] "free spare flops clocked by ck_core ([llength $unclocked] not[expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}])"

# SPREAD
# Every 10 um bin with 100 design cells or more has a group within 25 um of its centre, and the
# demodulator and FEC hold more groups for their logic than the rest.
set far {}
array set bins_by_region {demod 0 fec 0 other 0}
array set groups_by_region {demod 0 fec 0 other 0}
foreach group $groups {
  incr groups_by_region([lindex $group 2])
}
foreach key [array names population] {
  if {$population($key) < 100} {
    continue
  }
  lassign [split $key ,] column row
  set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
  set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
  incr bins_by_region([region_at $x $y])
  set nearest 1e9
  foreach group $groups {
    lassign $group gx gy
    set distance [expr {hypot($gx - $x, $gy - $y) / $dbu}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > 25.0} {
    lappend far [format "(%.0f %.0f) %.1f um" [expr {$x / $dbu}] [expr {$y / $dbu}] $nearest]
  }
}
judge [expr {[llength $groups] > 0 && [llength $far] == 0}] "a spare group within 25 um of every placed bin ([llength $far] farther[expr {[llength $far] ? ": [lrange $far 0 3]" : ""}])"
foreach region {demod fec other} {
  set density($region) [expr {100.0 * $groups_by_region($region) / max(1, $bins_by_region($region))}]
  puts [format "spares: %-5s %3d groups over %3d placed bins, %.1f groups per 100 bins" $region \
    $groups_by_region($region) $bins_by_region($region) $density($region)]
}
foreach region {demod fec} {
  judge [expr {$density($region) >= 1.5 * $density(other)}] [format "%s holds %.1f groups per 100 bins, at least 1.5 times the rest (%.1f)" \
    $region $density($region) $density(other)]
}

puts "spare check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
