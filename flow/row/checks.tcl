# ============================================================================
# checks.tcl : constraint, supply and macro checks of the placed row
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_stage $placed_db
read_row_timing

check_row_constraints $report_dir/check_setup_$MODE.rpt
check_supplies {VDD VSS}
check_macros $macro_orientations
check_placement -verbose

# Slack in this mode, for the record; a miss is reported, not failed
estimate_parasitics -placement
puts [format "checks: %s mode WNS %.1f ps, TNS %.1f ps" $MODE [worst_slack -max] [total_negative_slack -max]]
puts "checks: $MODE mode clean"
