# ============================================================================
# row_floorplan_bad_settings.tcl : row settings for the bad floorplan case
# ============================================================================

set channel_max        10.0
set macro_orientations {R0 MY}
set max_route_layer    M7
set clock_pin_layer    M5
