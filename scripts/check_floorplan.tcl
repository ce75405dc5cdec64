# Holds a placed database and the flow's settings to the floorplan and scan targets.
source flow/setup.tcl
source flow/scan_procs.tcl
set database $::env(QFE_CHECK_DB)
read_db $database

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

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
judge [expr {abs($die_width - $die_height) < 0.01}] "square die ($die_width x $die_height um)"
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
# Spare cells count like any other, and are listed apart by kind.
set used 0.0
set spare_area 0.0
set spare_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[regexp {^spare_([a-z0-9]+)_[0-9]{4}$} [$inst getName] -> kind]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr spare_kinds $kind
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set spare_cells [tcl::mathop::+ 0 {*}[dict values $spare_kinds]]
judge [expr {abs($utilization - 56.0) <= 2.0}] [format "utilization %.1f%% within 2 points of 56%%, spares included" $utilization]
puts [format "floorplan check: utilization %.2f%%, of which spares %.2f points (%d cells, %.1f um2)" \
  $utilization [expr {100.0 * $spare_area / $core_area}] $spare_cells $spare_area]
set line "floorplan check: spares"
dict for {kind number} $spare_kinds {
  append line " $kind $number"
}
puts $line

# MACROS
set expected {fakeram7_2048x39 {R180 MX} fakeram7_64x256 {MY R0} fakeram7_128x64 {R0}}
set bank_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $expected $master]} {
    continue
  }
  set orient [$inst getOrient]
  judge [expr {$orient in [dict get $expected $master]}] "[$inst getName] orientation $orient"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed"
  set box [$inst getBBox]
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "[$inst getName] inside the core"
  if {$master eq "fakeram7_2048x39"} {
    judge [expr {[$core yMax] - [$box yMax] < 0.27 * $dbu}] "[$inst getName] against the north edge"
  }
  if {[string match *channelizer* [$inst getName]]} {
    judge [expr {$orient eq "MY" && [$box xMin] == [$core xMin]}] "history RAM at the west edge, pins east"
  }
}

# KEEP-OUTS
set channel_count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  incr channel_count
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      incr intruders
    }
  }
  judge [expr {$intruders == 0}] "bank channel [expr {[$box xMin] / $dbu}] holds no cells ($intruders)"
}
judge [expr {$channel_count == 4}] "four bank channels ($channel_count)"

# The clock control group's keep-out holds the group and its own fill cells alone.
set group_cells {}
set record [odb::dbStringProperty_find $block clock_group]
if {$record ne "NULL"} {
  foreach {name x y} [$record getValue] {
    lappend group_cells $name
  }
}
judge [expr {[llength $group_cells] > 0}] "clock control group recorded in the database ([llength $group_cells] cells)"
set keepout [odb::dbStringProperty_find $block clock_group_keepout]
set group_intruders -1
if {$keepout ne "NULL"} {
  lassign [$keepout getValue] left bottom right top
  set group_intruders 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![$inst isPlaced] || $name in $group_cells || [string match clock_group_fill_* $name]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      incr group_intruders
    }
  }
}
judge [expr {$group_intruders == 0}] "clock group keep-out holds no other cells ($group_intruders)"

# PIN SIDES AND LAYERS
set sides {smp_* left ts_* right hclk top ahb_* top ck_a bottom ck_b bottom ck_scan bottom core_rst_n bottom scan_* bottom}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match VDD* $name] || [string match VSS* $name]} {
    continue
  }
  set side unknown
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch -- $side {
        left { set ok [expr {[$box xMin] == [$die xMin] && $layer in {M4 M6}}] }
        right { set ok [expr {[$box xMax] == [$die xMax] && $layer in {M4 M6}}] }
        top { set ok [expr {[$box yMax] == [$die yMax] && $layer in {M5 M7}}] }
        bottom { set ok [expr {[$box yMin] == [$die yMin] && $layer in {M5 M7}}] }
        default { set ok 0 }
      }
      if {!$ok} {
        judge 0 "pin $name on the $side edge ($layer at [expr {$x / $dbu}] [expr {$y / $dbu}])"
      }
    }
  }
}
judge 1 "pin sides checked"
foreach clock {ck_a ck_b} {
  set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  judge [expr {abs($x - 95.0) <= 5.0}] "$clock pin at x = $x um, near 95 um"
}

# ROUTING LAYERS
set high_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] in {M8 M9 Pad}} {
        incr high_supply
      }
    }
  }
}
judge [expr {$high_supply == 0}] "no supply shape above M7 ($high_supply)"
set settings [open flow/place_global.tcl]
set text [read $settings]
close $settings
judge [regexp {set_routing_layers -signal M2-M7} $text] "signal routing on M2 to M7 in the flow settings"

# SCAN CHAINS
# Hold repair of shift puts buffers on the scan links, so a link is followed through buffers and
# inverters. Only scan inputs and the scan_out port end the search.
proc link_ends {net} {
  set ends {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ends $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend ends [$iterm getInst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $ends
}

set chain 0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set ends [link_ends [$in_port getNet]]
  set length 0
  set domains {}
  set last ""
  set reaches_out 0
  while {[llength $ends] == 1 && $length <= 1000} {
    set next [lindex $ends 0]
    if {[string match *dbBTerm* $next] || ![catch {$next getIoType}]} {
      set reaches_out [expr {[$next getName] eq "scan_out\[$chain\]"}]
      break
    }
    incr length
    lappend domains [clock_domain $next]
    set last [$next getName]
    set ends [link_ends [[$next findITerm QN] getNet]]
  }
  judge [expr {$length > 0 && $reaches_out}] "chain $chain reaches scan_out\[$chain\] ($length flops)"
  judge [expr {$length <= 450}] "chain $chain holds $length flops, at most 450"
  judge [expr {[llength [lsort -unique $domains]] == 1}] "chain $chain in one domain ([lsort -unique $domains])"
  judge [expr {![string match *stage1* $last]}] "chain $chain does not end on a synchronizer's first stage"
  incr chain
}
judge [expr {$chain > 0}] "$chain scan chains"
# Spare flops stay off the chains, with SI on their group's tie net.
set unchained 0
set spare_flops 0
set spare_linked 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    if {$scan_net eq "NULL" || ![string match spare_tie_* [$scan_net getName]]} {
      incr spare_linked
    }
  } elseif {$scan_net eq "NULL"} {
    incr unchained
  }
}
judge [expr {$unchained == 0}] "every scan flop on a chain ($unchained left)"
judge [expr {$spare_linked == 0}] "spare scan flops off the chains ($spare_linked of $spare_flops with SI elsewhere than a spare tie net)"

puts "floorplan check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
