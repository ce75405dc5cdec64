# CLOCK CONTROL GROUP CHECK
# The floorplan records each group cell with its place, and every later stage must find it there,
# fixed and untouched, with the root buffer alone on the mux output.
proc clock_group_check {stage} {
  set block [ord::get_db_block]
  set record [odb::dbStringProperty_find $block clock_group]
  if {$record eq "NULL"} {
    error "clock group $stage: FAIL, no group recorded in the database"
  }
  set faults {}
  set cells 0
  foreach {name x y} [$record getValue] {
    set inst [$block findInst $name]
    incr cells
    if {$inst eq "NULL"} {
      lappend faults "$name missing"
      continue
    }
    if {[$inst getLocation] ne [list $x $y]} {
      lappend faults "$name moved to [$inst getLocation]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name not dont_touch"
    }
  }
  set loads 0
  set mux_net [[[$block findInst u_clock_control.u_mux.u_mux] findITerm Y] getNet]
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set root_buffer [[$iterm getInst] getName]
    }
  }
  if {$loads != 1 || [lsearch -exact [$record getValue] $root_buffer] < 0} {
    lappend faults "the mux output drives $loads cells, not the group's root buffer alone"
  }
  if {[llength $faults]} {
    error "clock group $stage: FAIL, [join $faults {; }]"
  }
  puts "clock group $stage: $cells cells in place, root buffer $root_buffer alone on the mux output"
}
