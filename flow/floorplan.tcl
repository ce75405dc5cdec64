source flow/setup.tcl
set build $::env(QFE_BUILD)

read_verilog $build/synth.v
link_design qfe
read_sdc constraints/plan_a.sdc

# OUTLINE
# The core is square and sized for 56% utilization (cells, taps and macros over the core) at the end of
# the flow: the netlist's cells, their scan twins' extra area, and 5.5% for taps, repair and hold
# buffers and the clock tree (5.4% in run 15). Rows are 0.27 um and sites 0.054 um, so the side is a
# multiple of 0.27 um.
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFF?QN* [$master getName]]} {
    incr flops
  }
}
set scan_extra [expr {$flops * (0.3645 - 0.2916)}]
set core_side [expr {ceil(sqrt(($macro_area + 1.055 * ($cell_area + $scan_extra)) / 0.56) / 0.27) * 0.27}]
if {[info exists ::env(QFE_CORE_SIDE)] && $::env(QFE_CORE_SIDE) ne "auto"} {
  set core_side $::env(QFE_CORE_SIDE)
}
puts [format "outline: cells %.0f um2, scan %.0f um2, macros %.0f um2, core side %.2f um" $cell_area $scan_extra $macro_area $core_side]
set margin 2.16
set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_side}]
set core_top [expr {$margin + $core_side}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# BANK ARRAY
# The banks stand in the north-east corner, pins down a 10 um channel shared by a pair, so that clk,
# ce, we and addr reach the arbiter strip under the array. R180 puts the pins east, MX keeps them west.
set banks [macros_of fakeram7_2048x39]
set bank_width 20.358
set bank_height 166.6
set channel 10.044
set bank_bottom [expr {[snap [expr {$core_top - $bank_height - 0.135}] 0.27]}]
set pairs [expr {[llength $banks] / 2}]
set singles [expr {[llength $banks] % 2}]
# Back-to-back banks keep 0.54 um apart: abutted, their M4 shapes broke the spacing rule.
set bank_gap 0.54
set array_width [expr {$singles * ($channel + $bank_width + $bank_gap) + $pairs * (2 * $bank_width + $channel) + ($pairs - 1) * $bank_gap}]
set x [expr {$core_right - $array_width}]
set channel_boxes {}
set index 0
if {$singles} {
  lappend channel_boxes [list $x $bank_bottom [expr {$x + $channel}] $core_top]
  set x [expr {$x + $channel}]
  place_macro -macro_name [lindex $banks $index] -location [list $x $bank_bottom] -orientation MX
  set x [expr {$x + $bank_width + $bank_gap}]
  incr index
}
for {set pair 0} {$pair < $pairs} {incr pair} {
  place_macro -macro_name [lindex $banks $index] -location [list $x $bank_bottom] -orientation R180
  set x [expr {$x + $bank_width}]
  lappend channel_boxes [list $x $bank_bottom [expr {$x + $channel}] $core_top]
  set x [expr {$x + $channel}]
  place_macro -macro_name [lindex $banks [expr {$index + 1}]] -location [list $x $bank_bottom] -orientation MX
  set x [expr {$x + $bank_width + $bank_gap}]
  incr index 2
}
set array_left [expr {$core_right - $array_width}]

# OTHER MACROS
# The history RAM stands at the west edge with its pins turned east to the channelizer. The demodulator
# and trellis RAMs sit on the south edge with their pins west, toward the logic that feeds them.
set wide_rams [macros_of fakeram7_64x256]
set rs_rams [macros_of fakeram7_128x64]
set ram_width 33.264
foreach ram $wide_rams {
  switch -glob -- $ram {
    *channelizer* {
      place_macro -macro_name $ram -location [list $core_left [snap 100.0 0.27]] -orientation MY
    }
    *demod* {
      place_macro -macro_name $ram -location [list [snap 112.0 0.054] $core_bottom] -orientation R0
    }
    *trellis* - *fec* {
      place_macro -macro_name $ram -location [list [snap 166.0 0.054] $core_bottom] -orientation R0
    }
    default {
      error "no place for macro $ram"
    }
  }
}
foreach ram $rs_rams {
  place_macro -macro_name $ram -location [list [snap 222.0 0.054] $core_bottom] -orientation R0
}

# KEEP-OUTS
# The bank channels carry the banks' pins and the arbiter buses only. Their rows are cut out before
# the taps go in, and a blockage keeps them empty through later legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach box $channel_boxes {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y2 || [$row_box yMax] <= $y1 || [$row_box xMin] >= $x2 || [$row_box xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set right_x [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set east_start [expr {$origin_x + int(ceil(double($x2 - $origin_x) / $site_width)) * $site_width}]
    set right_sites [expr {($right_x - $east_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Samples enter at mid height on the west, packets leave on the east near the RS decoder, the AHB port
# is on the north over the registers, and the PLL clocks come up from the south at x = 95 um.
set_io_pin_constraint -pin_names [get_ports smp_*] -region left:110-150
set_io_pin_constraint -pin_names [get_ports ts_*] -region right:8-80
set_io_pin_constraint -pin_names [concat [get_ports hclk] [get_ports ahb_*]] -region top:4-62
set_io_pin_constraint -pin_names [get_ports {ck_a ck_b ck_scan}] -region bottom:92-99
set_io_pin_constraint -pin_names [concat [get_ports core_rst_n] [get_ports scan_mode] [get_ports scan_en] [get_ports scan_in*]] -region bottom:4-90
set_io_pin_constraint -pin_names [get_ports scan_out*] -region bottom:100-200
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.5

# SCAN FLOPS
source flow/scan_swap.tcl

# CLOCK CONTROL GROUP
source flow/clock_group.tcl

write_db $build/2_floorplan.odb
