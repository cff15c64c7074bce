# ============================================================================
# checks.tcl : constraint, supply and macro checks of the placed row
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_stage $placed_db
read_row_timing

# check_setup also warns that the tiles' tied pins (tile_id, and scan_en
# under case analysis) are constant inside their timing model. Those pins
# are tied by design, so that warning is dropped and every other line
# fails the check.
set report $report_dir/check_setup_$MODE.rpt
check_setup -verbose > $report
set gaps {}
foreach line [split [read [set channel [open $report]]] "\n"] {
    if {[string trim $line] eq "" || [string match {\[WARNING STA-3793\]*} $line]} continue
    lappend gaps $line
}
close $channel
if {[llength $gaps]} {
    puts [join $gaps "\n"]
    fail_stage "check_setup found gaps in the constraints (see $report)"
}
puts "constraints: check_setup clean but for the tied tile pins"
check_supplies {VDD VSS}
check_macros $macro_orientations
check_placement -verbose

# Slack in this mode, for the record; a miss is reported, not failed
estimate_parasitics -placement
puts [format "checks: %s mode WNS %.1f ps, TNS %.1f ps" $MODE [worst_slack -max] [total_negative_slack -max]]
puts "checks: $MODE mode clean"
