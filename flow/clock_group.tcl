# CLOCK CONTROL GROUP
# Everything between the PLL pins and the root of the ck_core tree is placed here once, beside the
# pins, and fixed. The duty cycle of ck_core then depends on this group alone: its port buffers,
# the two PLL clock gates with the flops on raw ck_a and ck_b, the mux cells and the tree's root
# buffer on the mux output.
set group_port_buffer BUFx12f_ASAP7_75t_SL
set group_root_buffer BUFx12_ASAP7_75t_SL
set group_status FIRM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set group_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

proc group_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# MEMBERS
# The cells on the raw PLL clocks are the two gates and the flops of the handover, each side's own.
set mux_cells {u_clock_control.u_mux.u_gates u_clock_control.u_mux.u_mux u_clock_control.u_mux.u_scan_gate u_clock_control.u_mux.u_mode_inv}
foreach side {a b} {
  set group_flops($side) {}
  foreach iterm [[$block findNet ck_$side] getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![string match u_clock_control.* $name]} {
      error "clock group: $name on ck_$side lies outside the clock control"
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group_gate($side) $name
    } else {
      lappend group_flops($side) $name
    }
  }
  set group_flops($side) [lsort -dictionary $group_flops($side)]
}

# THRESHOLD
# The gates and mux cells sit in every register's insertion, so they take the SLVT flavour of the
# drive the RTL gives them, as the tree's buffers do. That keeps ck_core under 350 ps from the pins.
foreach name [concat $group_gate(a) $group_gate(b) $mux_cells] {
  set inst [$block findInst $name]
  regsub {_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName] _ASAP7_75t_SL fast_master
  $inst swapMaster [[ord::get_db] findMaster $fast_master]
}

# BUFFERS
# Each PLL pin gets its own buffer, and the ck_core tree will start from a root buffer on the mux
# output. The tree stage builds below that buffer and leaves it where it stands.
proc group_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "clock group: [$net getName] has [llength $loads] loads where one buffer should stand"
  }
  return [lindex $loads 0]
}

foreach side {a b} {
  insert_buffer -net ck_$side -buffer_cell $group_port_buffer -buffer_name ck_${side}_port -net_name ck_${side}_port
  set group_port($side) [[group_single_load [[$block findBTerm ck_$side] getNet]] getName]
}
set mux_net [group_output_net [$block findInst u_clock_control.u_mux.u_mux]]
insert_buffer -net [$mux_net getName] -buffer_cell $group_root_buffer -buffer_name ck_core_root -net_name ck_core_root
set mux_net [group_output_net [$block findInst u_clock_control.u_mux.u_mux]]
set root_buffer [[group_single_load $mux_net] getName]

# PLACES
# Rows count up from the core's bottom edge, x is in microns. The gates and mux cells stand in a
# column over the pins (ck_b at x = 92.06, ck_a at 93.12), each cell abutting the one it drives,
# and each side's flops fill three rows beside it, ck_b's to the west and ck_a's to the east.
set places [list \
  $group_port(b)                  91.476 0 \
  $group_port(a)                  92.718 0 \
  $group_gate(b)                         90.666 1 \
  $group_gate(a)                         92.070 1 \
  u_clock_control.u_mux.u_gates    91.638 2 \
  u_clock_control.u_mux.u_mux      92.232 2 \
  $root_buffer                     92.664 2 \
  u_clock_control.u_mux.u_scan_gate 92.232 3 \
  u_clock_control.u_mux.u_mode_inv 92.556 3 \
]
set flop_pitch 1.458
foreach side {a b} direction {1 -1} start {94.608 89.100} {
  set index 0
  foreach flop $group_flops($side) {
    set row [expr {$index % 3}]
    set column [expr {$index / 3}]
    lappend places $flop [expr {$start + $direction * $column * $flop_pitch}] $row
    incr index
  }
}

set group_cells {}
foreach {name x row} $places {
  set inst [$block findInst $name]
  set x [expr {round($x / $site_width) * $dbu * $site_width}]
  set y [expr {$group_bottom + $row * $row_height}]
  # Even rows stand upright and odd rows are mirrored, as the rows themselves are.
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus $group_status
  $inst setDoNotTouch 1
  lappend group_cells $name
}
set record {}
foreach name $group_cells {
  lappend record $name {*}[[$block findInst $name] getLocation]
}
odb::dbStringProperty_create $block clock_group $record

# KEEP-OUT
# Other cells stay a row and a flop's width away, so the group's wiring sees the same neighbours on
# every run. Fixed filler cells take the free sites there. A blockage would do the same for placement,
# but it also stays empty through the fill stage and cuts the n-well of the group's rows off its taps.
set boxes {}
foreach name $group_cells {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin_x [expr {round(1.08 * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin_x}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin_x}]
set bottom [expr {round($group_bottom * $dbu)}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $row_step}]

set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] >= $bottom && [$box yMin] < $top} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set fill_wide [[ord::get_db] findMaster FILLER_ASAP7_75t_R]
set fill_narrow [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
set fill_count 0
proc group_fill {master x y orient} {
  global block fill_count group_status
  set inst [odb::dbInst_create $block $master [format clock_group_fill_%03d $fill_count]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $group_status
  incr fill_count
}
for {set y $bottom} {$y < $top} {incr y $row_step} {
  set orient [expr {(($y - $bottom) / $row_step) % 2 ? "MX" : "R0"}]
  set x $left
  foreach box [concat [lsort -integer -index 0 [lsearch -all -inline -index 1 $taken $y]] [list [list $right $y $right $y]]] {
    while {$x + 2 * $site <= [lindex $box 0]} {
      group_fill $fill_wide $x $y $orient
      incr x [expr {2 * $site}]
    }
    if {$x + $site <= [lindex $box 0]} {
      group_fill $fill_narrow $x $y $orient
      incr x $site
    }
    set x [expr {max($x, [lindex $box 2])}]
  }
}
odb::dbStringProperty_create $block clock_group_keepout [list $left $bottom $right $top]
set group_box [list $left $bottom $right $top]

# ROUTING RULE
# The nets inside the group get twice the usual spacing. Between abutted pins the router has only
# a few short paths to choose from, and they differ far less in capacitance than a neighbour's wire
# alongside would. The width stays as it is.
create_ndr -name clock_group -spacing *2
set group_nets {ck_a ck_b}
foreach name $group_cells {
  if {$name eq $root_buffer || $name in $group_flops(a) || $name in $group_flops(b)} {
    continue
  }
  lappend group_nets [[group_output_net [$block findInst $name]] getName]
}
foreach net $group_nets {
  assign_ndr -ndr clock_group -net $net
}

# The tree builder puts a root buffer on every clock net that it finds, the port nets included. Marked
# dont_touch, the group's nets keep their cells, and the ck_core tree starts below the root buffer.
foreach net $group_nets {
  [$block findNet $net] setDoNotTouch 1
}
puts "clock group: [llength $group_cells] cells $group_status in [lmap value $group_box {expr {$value / double($dbu)}}], $fill_count fill cells, [llength $group_nets] nets with the spacing rule"
