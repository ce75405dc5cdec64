source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set mode $::env(QFE_MODE)
set corner $::env(QFE_CORNERS)
set views $::env(QFE_VIEWS_DIR)
read_db $::env(QFE_VIEWS_DB)

# CONSTRAINTS WITHOUT INPUT DRIVERS
# The model would count the clock port's driver into every arc, so timing_view leaves it out.
read_spef $::env(QFE_VIEWS_SPEF)
set ::clock_tree_built 1
set ::timing_view 1
source scripts/views/sdc_reader.tcl
sdc_reader::load constraints/$mode.sdc
read_spef $::env(QFE_VIEWS_SPEF)
foreach name [sdc_reader::absent_names] {
  puts "timing view $corner: absent from this layout: $name"
}

# MODEL
set tag [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name qfe_$tag -cell_name qfe $views/qfe_$tag.lib
puts "timing view $corner: $views/qfe_$tag.lib from $mode"
