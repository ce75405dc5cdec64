set ::env(QFE_CORNERS) "slow fast"
source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set build $::env(QFE_BUILD)
set mode $::env(QFE_MODE)
set from $::env(QFE_FROM)
set to $::env(QFE_TO)
read_db $build/$from.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# PARASITICS OF THE ROUTED DESIGN
# A sign-off run's SPEF is read per corner where one is given, else the stage's own extraction.
set spef_dir [expr {[info exists ::env(QFE_SPEF_DIR)] ? $::env(QFE_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  read_spef -corner slow $spef_dir/slow.spef
  read_spef -corner fast $spef_dir/fast.spef
} else {
  read_spef $build/$from.spef
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco $mode: routed setup [format %.1f $setup_before] hold [format %.1f $hold_before]"

# REPAIR
# New and resized cells are placed around the locked rest, and the router takes the nets whose pins
# moved. Hold is repaired below a margin, because the sign-off's own extraction reads a few ps apart
# from this one. Repair passes constant nets by, so the case analysis of the scan ports is lifted for
# the slew and load repair. Afterwards only the mode's own constants come back: shift leaves scan_en
# free, so that its paths to the SE pins and capture keep their hold repair.
set hold_margin 5
set scan_constants [expr {$mode eq "shift" ? {scan_mode 1} : {scan_mode 0 scan_en 0}}]
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
dict for {port value} $scan_constants {
  set_case_analysis $value [get_ports $port]
}
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0
}
if {$hold_before < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
if {[llength $changed] == 0} {
  puts "eco $mode: nothing to repair"
  # The copy keeps its source's date, so it gets the present one, or make would take it as stale.
  file copy -force $build/$from.odb $build/$to.odb
  file mtime $build/$to.odb [clock seconds]
} else {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a new or resized cell are taken up, so the router joins the new pins.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $mode: [llength $changed] cells new or resized, [llength [lsort -unique $nets]] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/${to}_drc.rpt
  write_db $build/$to.odb
  estimate_parasitics -global_routing
  puts "eco $mode: repaired, estimated setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
}

