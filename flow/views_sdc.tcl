source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set mode $::env(QFE_MODE)
set corner $::env(QFE_CORNERS)
set out $::env(QFE_VIEWS_DIR)/sdc
file mkdir $out
read_db $::env(QFE_VIEWS_DB)

# Parasitics come before the constraints, so that the port sides see the routed tree, and again
# after them, so that the output loads are timed.
read_spef $::env(QFE_VIEWS_SPEF)
set ::clock_tree_built 1
source scripts/views/sdc_reader.tcl
set text [sdc_reader::load constraints/$mode.sdc]
read_spef $::env(QFE_VIEWS_SPEF)

# STANDALONE TEXT AND FIGURES
set channel [open $out/${mode}_$corner.body w]
puts $channel $text
close $channel
set values [sdc_reader::figure_values]
set channel [open $out/${mode}_$corner.figures w]
foreach figure $values {
  puts $channel [join $figure " "]
}
close $channel
foreach name [sdc_reader::absent_names] {
  puts "sdc $mode $corner: absent from this layout: $name"
}
set credited 0
foreach figure $values {
  if {[lindex $figure 3] != 0} { incr credited }
}
puts "sdc $mode $corner: [llength $values] port delay figures, $credited with a common path credit"
