# ============================================================================
# checks.tcl : constraint, supply and macro checks of the placed tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
set_thread_count $thread_count

open_stage $placed_db
read_timing

check_constraints $report_dir/check_setup_$MODE.rpt
check_supplies {VDD VSS}
check_macros {R0 MX MY R180}
check_placement -verbose

puts "checks: $MODE mode clean"
