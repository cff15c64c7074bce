# ============================================================================
# global_place.tcl : timing-driven global placement of the tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
set_thread_count $thread_count

open_stage $scan_swap_db
read_timing

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_wns
report_tns
puts [format "global placement: utilization %.1f%% of the core" [expr {100 * [cell_area] / [core_area]}]]

save_stage $global_db
