# LIBRARIES AND LAYOUT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(QFE_PICTURE_DEF)
set block [ord::get_db_block]

# CK_CORE TREE
# The tree is traced from the core clock mux through every single-output cell that drives a clock
# net, so it takes in the buffers of clock tree synthesis and stops at the registers.
set core_mux [$block findInst u_clock_control.u_mux.u_mux]
if {$core_mux eq "NULL"} {
  error "core clock mux u_clock_control.u_mux.u_mux not found"
}
foreach iterm [$core_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
set trunk_nets {}
set leaf_nets {}
set sink_count 0
set queue [list $root_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set outputs {}
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
    if {[llength $outputs] == 1 && [[lindex $outputs 0] getSigType] eq "CLOCK"} {
      lappend queue [lindex $outputs 0]
      set drives_tree 1
    } else {
      incr sink_count
    }
  }
  if {$drives_tree} {
    lappend trunk_nets [$net getName]
  } else {
    lappend leaf_nets [$net getName]
  }
}
puts [format "ck_core tree: %d trunk nets, %d leaf nets, %d sinks" \
  [llength $trunk_nets] [llength $leaf_nets] $sink_count]
if {[llength $leaf_nets] < 2} {
  error "no clock tree below [$root_net getName]; the picture needs a layout after clock tree synthesis"
}

# DRAWING
# The display controls act only inside the GUI, so the drawing runs there, offscreen, and the supply
# stripes are hidden by net type. Cells smaller than a pixel are not drawn, so every view is saved at
# twice the final width.
set die [$block getDieArea]
set margin 6.0
set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] \
               [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
               [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] \
               [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
set width [expr {2 * $::env(QFE_PICTURE_WIDTH)}]
set picture_dir $::env(QFE_PICTURE_DIR)

proc draw_views {} {
  global area width picture_dir trunk_nets leaf_nets

  # placement and macros
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  save_image -area $area -width $width $picture_dir/placement.png

  # clock tree alone, trunk and leaves apart
  # Highlight group 1 draws yellow and group 2 cyan, both at about 62% intensity. The picture
  # recipe takes red minus blue and blue minus red as masks, which also drops the gray outline that
  # the GUI draws in every view whatever the display controls say.
  gui::set_display_controls "*" visible false
  foreach net $leaf_nets {
    gui::highlight_net $net 2
  }
  save_image -area $area -width $width $picture_dir/clock_leaves.png
  gui::clear_highlights -1
  foreach net $trunk_nets {
    gui::highlight_net $net 1
  }
  save_image -area $area -width $width $picture_dir/clock_trunk.png
}

foreach view {placement clock_leaves clock_trunk} {
  file delete $picture_dir/$view.png
}
gui::show draw_views false
foreach view {placement clock_leaves clock_trunk} {
  if {![file exists $picture_dir/$view.png]} {
    error "view $view was not saved"
  }
}
