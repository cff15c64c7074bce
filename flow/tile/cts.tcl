# ============================================================================
# cts.tcl : tile clock tree, port budgets and timing repair
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl
source flow/tile/port_buffers.tcl
source flow/tile/useful_skew.tcl
set_thread_count $thread_count

open_corners $placed_db
read_timing
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tool layer bounds the tree's skew where its builder needs telling.
set cts_options {}
if {[info exists ::env(PNR_CTS_HOOK)] && $::env(PNR_CTS_HOOK) ne ""} {
    source $::env(PNR_CTS_HOOK)
}
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    {*}$cts_options

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The constraints are read again so that the port delays count from the
# register nearest the mean arrival of the built tree.
read_tree_timing
estimate_parasitics -placement
report_corner_slack "tree"

source flow/tile/clock_report.tcl
check_port_registers $report_dir/cts_port_registers.rpt

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# The port budgets lose the tree's derates on every port path. Registers
# that take late data from a port and launch only paths with room to spare
# get that time back from a later clock, within the port-register window.
delay_late_registers $skew_buffer $skew_capture_limit $skew_launch_spare
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

# A new port buffer is sized by a second pass that removes no buffer.
if {[mend_port_buffers $port_buffer_cell]} {
    repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
mend_port_buffers $port_buffer_cell
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "repaired"
check_port_registers $report_dir/cts_port_registers.rpt
check_scan_enable_tree $report_dir/cts_scan_enable.rpt $scan_enable_fanout

save_stage $cts_db
