# SPARE CELLS
# Groups of spare gates stand on a 20 um lattice over the standard-cell area. Where the demodulator or
# the FEC placed its logic, the centres of the lattice squares take a group too. Each group ties its
# inputs to a TIELO of its own, so that an ECO frees a spare by changing metal only. Spare flops take
# the clock, and no chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {20 * $dbu}]
set bin [expr {10 * $dbu}]
set min_population 400            ;# cells in the 20 um square around a site
set vt_suffix _ASAP7_75t_R

set region_of_top {
  u_sample_in demod u_channelizer demod u_demod_front demod u_demod_core demod
  u_fec_front fec u_deinterleaver fec u_rs_decoder fec
}

# Every group has an inverter, a NAND2 and a NOR2, and takes four more cells in turn from the deck.
# ASAP7 has no MUX2, so AO22 stands in for it, with a spare inverter for the select.
set spare_core {INVx2 NAND2x1 NOR2x1}
set spare_deck {
  BUFx2 AOI21x1 OAI21x1 AO22x1 INVx2 AOI22x1 OAI22x1 BUFx2
  AO22x1 NAND2x1 NOR2x1 SDFHx1 AOI21x1 OAI21x1 INVx2 BUFx2
}
set spare_kind {
  INVx2 inv BUFx2 buf NAND2x1 nand2 NOR2x1 nor2 AOI21x1 aoi21 OAI21x1 oai21
  AOI22x1 aoi22 OAI22x1 oai22 AO22x1 ao22 SDFHx1 sdff TIELOx1 tielo
}

# POPULATION BY BIN
# Most gates lose their hierarchy in synthesis, but registers keep it, so the named cells tell the
# regions apart and all cells together tell where the rows hold logic.
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
array set population {}
array set named {}
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set column [expr {([$box xMin] - [$core xMin]) / $bin}]
  set row [expr {([$box yMin] - [$core yMin]) / $bin}]
  incr population($column,$row)
  set top [lindex [split [$inst getName] .] 0]
  if {[dict exists $region_of_top $top]} {
    incr named($column,$row,[dict get $region_of_top $top])
  } elseif {[string match u_* $top]} {
    incr named($column,$row,other)
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc bin_sum {table column row reach {key ""}} {
  upvar $table counts
  set total 0
  for {set x [expr {$column - $reach}]} {$x < $column + $reach} {incr x} {
    for {set y [expr {$row - $reach}]} {$y < $row + $reach} {incr y} {
      set index [expr {$key eq "" ? "$x,$y" : "$x,$y,$key"}]
      if {[info exists counts($index)]} {
        incr total $counts($index)
      }
    }
  }
  return $total
}

# Region of a site: the most named cells within 20 um; a site among unnamed logic alone is "other".
proc site_region {column row} {
  global named
  set best other
  set most 0
  foreach region {demod fec other} {
    set count [bin_sum named $column $row 2 $region]
    if {$count > $most} {
      set best $region
      set most $count
    }
  }
  return $best
}

proc overlaps_blocked {x0 y0 x1 y1} {
  global blocked dbu
  set margin $dbu
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 - $margin && $x0 < $bx1 + $margin && $y1 > $by0 - $margin && $y0 < $by1 + $margin} {
      return 1
    }
  }
  return 0
}

# SITES
# A site is a lattice point, a multiple of 10 um from the core corner, so its 20 um square is four bins.
set sites {}
for {set j 0} {$j <= 2 * $rows} {incr j} {
  for {set i 0} {$i <= 2 * $columns} {incr i} {
    set lattice [expr {$i % 2 && $j % 2 ? "base" : (!($i % 2) && !($j % 2) && $i && $j ? "centre" : "")}]
    if {$lattice eq ""} {
      continue
    }
    set x [expr {[$core xMin] + $i * $bin}]
    set y [expr {[$core yMin] + $j * $bin}]
    if {$x + 3 * $dbu > [$core xMax] || $y + 2 * $dbu > [$core yMax]} {
      continue
    }
    if {[bin_sum population $i $j 1] < $min_population} {
      continue
    }
    if {[overlaps_blocked [expr {$x - 3 * $dbu}] [expr {$y - $dbu}] [expr {$x + 3 * $dbu}] [expr {$y + $dbu}]]} {
      continue
    }
    set region [site_region $i $j]
    if {$lattice eq "centre" && $region eq "other"} {
      continue
    }
    lappend sites [list $x $y $region $lattice]
  }
}

# ROWS
set row_orient {}
set row_height 0
set site_width 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient $row_y [$row getOrient]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
}

# CLOCK OF THE SPARE FLOPS
# Spare flops hang on the net that clocks most scan flops (ck_core, ahead of any gate), so the tree
# builder takes them as sinks and the timer sees them clocked. With a tied clock they would stand as
# unclocked registers in check_setup.
array set clock_load {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      incr clock_load([$net getName])
    }
  }
}
set spare_clock [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get clock_load]] 0]]
puts "spares: flops clocked by [$spare_clock getName]"

# GROUPS
# The cells of a group sit side by side on two rows around the site; the stage's legalizer then moves
# them and their neighbours by a few sites at most.
set counter {}
set placed {}
set spare_area 0.0
set group 0
file mkdir $build/reports
set listing [open $build/reports/4_1_spares.rpt w]
puts $listing "# group region lattice x_um y_um cells"
foreach site $sites {
  lassign $site x y region lattice
  set masters [concat TIELOx1 $spare_core]
  for {set k 0} {$k < 4} {incr k} {
    lappend masters [lindex $spare_deck [expr {(4 * $group + $k) % [llength $spare_deck]}]]
  }

  set group_name [format %04d $group]
  set tie_net [odb::dbNet_create $block spare_tie_$group_name]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set start_x [expr {[$core xMin] + (($x - 2 * $dbu - [$core xMin]) / $site_width) * $site_width}]
  set cursor $start_x
  set names {}
  foreach master_name $masters {
    set kind [dict get $spare_kind $master_name]
    set number [expr {[dict exists $counter $kind] ? [dict get $counter $kind] : 0}]
    dict set counter $kind [expr {$number + 1}]
    set master [$db findMaster $master_name$vt_suffix]
    set inst [odb::dbInst_create $block $master [format "spare_%s_%04d" $kind $number]]
    lappend names [$inst getName]

    if {$cursor + [$master getWidth] > $start_x + 4 * $dbu} {
      set cursor $start_x
      incr row_y $row_height
    }
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

    # Spare flops stay free of dont_touch, which the tree builder refuses on a register.
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $spare_clock : $tie_net}]
        }
      }
    }
    if {$kind ne "sdff"} {
      $inst setDoNotTouch 1
    }
    dict incr placed $region,$kind
  }
  $tie_net setDoNotTouch 1
  puts $listing [format "%s %s %s %.2f %.2f %s" $group_name $region $lattice [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [join $names " "]]
  incr group
}
close $listing
global_connect

# SUMMARY
set total 0
foreach kind [dict values $spare_kind] {
  set line [format "spares: %-6s" $kind]
  set sum 0
  foreach region {demod fec other} {
    set count [expr {[dict exists $placed $region,$kind] ? [dict get $placed $region,$kind] : 0}]
    append line [format " %s %4d" $region $count]
    incr sum $count
  }
  puts "$line total $sum"
  incr total $sum
}
foreach region {demod fec other} {
  set groups 0
  foreach site $sites {
    if {[lindex $site 2] eq $region} {
      incr groups
    }
  }
  puts "spares: $region $groups groups"
}
puts [format "spares: %d cells in %d groups, %.1f um2" $total $group $spare_area]
