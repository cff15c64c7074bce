# ============================================================================
# view_ocv.tcl : one tile input path timed with and without the 5% OCV
# ============================================================================
# The row's sign-off times each tile by its Liberty view; flat timing reads
# the tile's own cells. This session times one input path of the final tile
# both ways on the views' SS parasitics, and writes a timing model with the
# derates set to 1.0, so that the view's setup arc for the pin can be set
# beside the path's own figures.

set ::PERIOD_PS 1000
source flow/tile/settings.tcl
source flow/common/stage.tcl
set_thread_count 2

set out_dir $::env(VIEW_OCV_DIR)
set pin     $::env(VIEW_OCV_PIN)
set endpin  $::env(VIEW_OCV_END)
file mkdir $out_dir

read_final_flavours
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_db $final_db
set ::clock_tree_built 1
read_timing
read_spef $view_dir/${design}_SS.spef

set end [get_pins $endpin]
if {[llength $end] != 1} {
    fail_stage "endpoint '$endpin' matches [llength $end] pins"
}
puts "=== constraints' derates (late 1.05, early 0.95)"
report_checks -from [get_ports $pin] -to $end -path_delay max -format full_clock_expanded -digits 1

foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late  1.0 $kind
}
puts "=== derates 1.0"
report_checks -from [get_ports $pin] -to $end -path_delay max -format full_clock_expanded -digits 1
write_timing_model -library_name ${design}_no_ocv -cell_name $design $out_dir/${design}_SS_no_ocv.lib
puts "view_ocv: $out_dir/${design}_SS_no_ocv.lib"
