# ============================================================================
# floorplan_bad_settings.tcl : flow settings for the bad floorplan case
# ============================================================================

set max_utilization      0.54
set edge_keepout_depth   2.16
set edge_keepout_fill    30
set flit_bits            2
set flit_ports           2
set pin_layers           {M3 M5}
set supply_pin_layer     M6
set max_route_layer      M6
set scan_chains          2
set macro_orientations   {N FS}
