# ============================================================================
# settings.tcl : tile flow settings by stage
# ============================================================================

source flow/common/platform.tcl

set design   xbar_tile
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/tile"}]
set report_dir $tile_dir/reports
file mkdir $report_dir

set sdc_file constraints/xbar_tile.sdc

# The layout times func with scan_en and test_mode free; checks may name a
# sign-off mode.
set MODE [expr {[info exists ::env(TILE_MODE)] ? $::env(TILE_MODE) : "flow"}]

set thread_count 8

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
set netlist_file $tile_dir/synth.v
set floorplan_db $tile_dir/1_floorplan.odb
set power_db     $tile_dir/2_power.odb
set scan_swap_db $tile_dir/3_scan_swap.odb
set global_db    $tile_dir/4_global_place.odb
set stitch_db    $tile_dir/5_scan_stitch.odb
set placed_db    $tile_dir/6_placed.odb
set placed_def   $tile_dir/placed.def
set placed_v     $tile_dir/placed.v
set cts_db       $tile_dir/7_cts.odb
set groute_db    $tile_dir/8_global_route.odb
set routed_db    $tile_dir/9_routed.odb
set finished_db  $tile_dir/10_finished.odb
set finished_def $tile_dir/finished.def
set finished_v   $tile_dir/finished.v
set final_db     $tile_dir/final.odb
set final_def    $tile_dir/final.def
set final_v      $tile_dir/final.v
set view_dir     $tile_dir/views

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is fixed, so that a new synthesis cannot move it. It was
# sized for 54% utilization after scan, the clock tree and repair (growth);
# the floorplan stage reports the core that the netlist would need, and the
# placement checks judge utilization.
set core_w          96.984
set core_h          96.930
set max_utilization 0.54
set growth          0.15

# Die edge to core, on the site grid (x) and a whole number of rows (y)
set core_margin_x 1.08
set core_margin_y 1.08

# Pins: alternate layers, a fixed pitch along the edge, a free corner
set pin_layers      {M3 M5}
set pin_pitch       0.060
set pin_corner_free 1.0

# Crossbar bit columns: 32 bits of 16 ports, three columns between two M5
# strap pairs
set flit_bits      32
set flit_ports     16
set column_group   3

# Edge keep-outs: a soft placement blockage along the two pin edges, which
# taps and port buffers may fill to the given percentage
set edge_keepout_depth   2.16
set edge_keepout_fill    30

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width      0.018
set rail_pitch      0.54
set m5_strap_width  0.12
set m5_strap_space  0.072
set m5_strap_pitch  3.408
set m5_pin_clear    0.10
set m5_strap_offset 1.0
set m6_strap_width  0.288
set m6_strap_space  0.096
set m6_strap_pitch  5.4
set m6_strap_offset 0.513
set supply_pin_layer M6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M1 holds cell pins and rails only; signals route on M2 to M6.
set min_route_layer M2
set max_route_layer M6
set min_clock_layer M4
set tap_distance    25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains    4
set scan_flop_map  {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set scan_band      1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.62
set place_seed     1
set setup_margin   0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers with BUFx12 at the root. The port paths pay the tree's 5%
# derates on each side, so the shorter LVT tree leaves them more time.
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The builder keeps about 37 ps of its skew bound back for legalizing and
# routing, so a bound of 20 ps forced a deeper tree. At 40 ps the tree is
# shorter, and the port-register window still holds every register.
set cts_max_skew         40
set clock_wire_layer     M5

# Registers must stay this close to the mean arrival. Sign-off holds the
# registers on port paths to 5% of the period (55.5 ps) in func mode; this
# check holds every register, and R18's latest (+27.6 ps at SS) read
# within 1 ps of sign-off's port skew (28.2 ps). A second set of clock
# gates left one grant pointer at +31.6 ps, so 40 ps keeps 15 ps in hand.
set port_register_window 40

# Early tap: the ingress flit registers' clock gates hang from a tap amid
# them, fed by a BUFx12 beside the root. A BUFx12 tap put them 44.4 ps
# ahead of the mean at SS (the earliest 48.4 ps) and 26.2 ps at FF, which
# left the flit ports 6 ps over the hold margin. A BUFx8 tap gives 37.3 ps
# (41.4) and 23.2 ps. At 1.000 ns sign-off's port skew bar is 50 ps, and
# these registers are held to 45 ps of the mean.
#
# With the tap, the gates' enables, the ingress valid bits, are checked some
# 35 ps earlier at SS, and those bits close the row at 1.000 ns at the far
# tiles, so the tap is off.
set early_tap             0
set early_tap_gates       {^u_xbar_slice\.g_input\[\d+\]\.u_flit_gate\.u_icg$}
set early_feed_cell       BUFx12_ASAP7_75t_L
set early_tap_cell        BUFx8_ASAP7_75t_L
set early_register_window 45

# Useful skew: one buffer for the registers of a leaf net that come within
# the capture limit of missing setup and launch with the spare slack or
# more. BUFx6f adds about 20 ps at the slow corner, which keeps them inside
# the window where BUFx2, BUFx4 and BUFx8 did not.
set skew_buffer          BUFx6f_ASAP7_75t_L
set skew_capture_limit   10
set skew_launch_spare    60

# scan_en reaches every scan flop and clock gate through buffers, none of
# which drives more pins than this.
set scan_enable_fanout   64

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired 10 ps past its check at both corners, because the top
# times the tile flat, which reads hold 4 to 6 ps worse than the block alone,
# and sign-off extracts the wires afresh. The ECO stage then holds every
# end at 10 ps on sign-off's parasitics. A margin of 12 ps here took 327
# more buffers (1,808 in the run of acdaf78, 1,481 in trial K3) and gained
# no hold at sign-off, which the ECO's routes set.
set hold_margin          10
set cts_setup_margin     0
set groute_setup_margin  0
set port_buffer_cell     BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Global routing holds 15% of the tracks back for the detailed router. The
# platform's 25% left the crossbar's mux columns one track over in a few
# gcells.
set route_adjustment     0.15

# Fill and decap in every flavour, so that every gap finds its implant
set filler_cells [flavour_fillers]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Corner names as the Liberty files end them, as sign-off names them too
set view_corners         {SS TT FF}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_signoff_dir      [expr {[info exists ::env(TILE_SIGNOFF_DIR)] ? $::env(TILE_SIGNOFF_DIR) : "build/signoff/xbar_tile"}]
set eco_spef_dir         $eco_signoff_dir/parasitics

# Setup is held 12 ps past its check, 4 ps above the sign-off goal: on the
# first tile closed at 1.000 ns the ECO read +4.9 ps and sign-off +2.5 ps,
# at an allocator input whose logic it had left in LVT.
set eco_setup_margin     12

# Logic of paths under the setup margin plus this much (ps) goes to SLVT,
# in up to this many rounds.
set eco_slvt_extra       8
set eco_slvt_rounds      4
# Hold is held 10 ps past its check: the ECO's own routes left the final
# inputs 2 ps under what this stage read (release run of acdaf78).
set eco_hold_margin      10
set eco_hold_buffer      BUFx2_ASAP7_75t_R
set eco_hold_room        50
set eco_skew_capture     0
set eco_skew_spare       40

# A register under the target setup slack (ps) at its input may move to a
# leaf net of the tree within the reach (um) that brings it to the target
# and leaves its launches the margin (ps).
set eco_leaf_reach       20
set eco_leaf_target      3
set eco_leaf_margin      3

# Leakage recovery after the repairs: LVT and SLVT logic whose paths keep
# the setup margin plus the guard at the slow corner, and the hold margin
# plus its guard at the fast one, goes to RVT. Sign-off asks for 8.0 ps and
# 7.5 ps. A port keeps its logic unless the row's ECO has written the room
# that the row leaves at the tile's pins (TILE_PORT_ROOM).
set eco_recover                 1
set eco_recover_setup_margin    8.0
set eco_recover_guard           2.0
set eco_recover_hold_margin     7.5
set eco_recover_hold_guard      3.0
set eco_recover_port_room       [expr {[info exists ::env(TILE_PORT_ROOM)] ? $::env(TILE_PORT_ROOM) : ""}]
