# ============================================================================
# place.tcl : port buffers, placement repair and placed timing
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
set_thread_count $thread_count

open_stage $stitch_db
read_timing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer, which sign-off asks for.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

check_placement -verbose

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
save_stage $placed_db
write_def $placed_def
write_verilog $placed_v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/tile/report.tcl
