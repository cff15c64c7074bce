# ============================================================================
# settings.tcl : row flow settings by stage
# ============================================================================

source flow/common/platform.tcl

set design  xbar_row
set row_dir [expr {[info exists ::env(ROW_BUILD)] ? $::env(ROW_BUILD) : "build/row"}]
set report_dir $row_dir/reports
file mkdir $report_dir

set sdc_file      constraints/xbar_row.sdc
set tile_sdc_file constraints/xbar_tile.sdc

# The layout times func with scan_en and test_mode free; checks may name a
# sign-off mode.
set MODE [expr {[info exists ::env(ROW_MODE)] ? $::env(ROW_MODE) : "flow"}]

set thread_count 8

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
set netlist_file $row_dir/synth.v
set floorplan_db $row_dir/1_floorplan.odb
set power_db     $row_dir/2_power.odb
set scan_swap_db $row_dir/3_scan_swap.odb
set global_db    $row_dir/4_global_place.odb
set stitch_db    $row_dir/5_scan_stitch.odb
set placed_db    $row_dir/6_placed.odb
set placed_def   $row_dir/placed.def
set placed_v     $row_dir/placed.v
set cts_db       $row_dir/7_cts.odb
set groute_db    $row_dir/8_global_route.odb
set routed_db    $row_dir/9_routed.odb
set final_db     $row_dir/final.odb
set final_def    $row_dir/final.def
set final_v      $row_dir/final.v

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# Early views come from the placed tile, final ones from the tile flow.
set tile_view_dir [expr {[info exists ::env(ROW_TILE_VIEW_DIR)] ? $::env(ROW_TILE_VIEW_DIR) : "$row_dir/tile_early"}]
set tile_lef      $tile_view_dir/xbar_tile.lef
set tile_slow_lib $tile_view_dir/xbar_tile_SS.lib
set tile_fast_lib $tile_view_dir/xbar_tile_FF.lib
# The SRAM's abstract is a run-time copy whose supply bars stand clear of
# its pins (scripts/row_sram_lef.py).
set sram_lef      $row_dir/fakeregfile_128x64.lef
set sram_lib      $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die edge to core, on the site grid (x) and a whole number of rows (y)
set core_margin_x 1.08
set core_margin_y 1.08

# The core is fixed, so that a new tile or synthesis cannot move the
# outline. The tile row and the bands below must fit inside it.
set core_w 847.152
set core_h 183.330

# Bands above and below the tile row, and the ends beside it
set north_band_min 42.0
set south_band_min 40.0
set west_end       16.0
set east_end       6.0

# Tiles stand on a grid common to the site and the M3, M5 and M7 tracks,
# so that their pins meet the row's tracks.
set tile_grid_x     1.728
set tile_grid_y     8.64
set channel_min     4.0
set channel_max     10.0
set tile_orientation R0

# SRAMs: pins face the tile's SRAM pins across a gap that holds their hold
# buffers
set sram_pin_clear  3.0
set sram_halo       3.0
set macro_orientations {R0 MY}

# Pins: the layer of the tile pin that a port meets, else alternating
set pin_layers      {M3 M5}
set clock_pin_layer M5
set pin_pitch       0.060
set pin_corner_free 2.0
set tie_cells       {TIEHI* TIELO*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps feed the row's own cells, M7 straps the tiles'
# M6 pins, and M8/M9 carry the bumps' current over the die.
set rail_width      0.018
set rail_pitch      0.54
set m5_strap_width  0.12
set m5_strap_space  0.072

# Rail segments reach the grid only through M5 straps. Each SRAM clock gate
# pair stands at the end of its gap, next to the halo, and at a pitch of
# 5.4 um the nearest strap of a net could be 4 um of rail away, which read
# 23 mV at the gates at 1.25 times full load. At 2.7 um a strap of each net
# is at most 2.7 um away, even at the end of a segment.
set m5_strap_pitch  2.7
set m5_strap_offset 2.0
set m6_strap_width  0.288
set m6_strap_space  0.096
set m6_strap_pitch  10.8
set m6_strap_offset 2.0

# One more M6 pair 2.16 um below the top of the core carries the north
# band's top rows, where the SRAM clock gates stand, to M7. Without it those
# rows hung from 8 um of M5 below the last regular M6 strap.
set m6_top_drop     2.16
set m7_strap_width  0.544
set m7_strap_space  0.256
set m7_strap_pitch  5.4
set m7_strap_offset 1.0
set top_strap_width 1.6
set top_strap_space 2.4
set top_strap_pitch 8.0
set top_strap_offset 2.0

# Cut pitches that keep the V6 and V8 arrays inside the deck's spacing
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# SRAM supply pins are M4 bars across the macro, joined by M5 straps
set sram_strap_width  0.12
set sram_strap_space  0.3
set sram_strap_pitch  2.0

# Bumps: a 50 um grid of 16 um pads, VDD and VSS alternating
set bump_pitch 50.0
set bump_size  16.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M1 holds cell pins and rails only; signals route on M2 to M7, and M8 and
# M9 carry supplies only.
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
set tap_distance    25
set signal_rc_layers {M4 M5}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's flops form chain 32 on clk and chain 33 on pclk. The reset
# synchronizers' flops have an asynchronous reset, which no scan flop has;
# test_mode bypasses them, so they stay off the chains.
set scan_flop_map  {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set scan_kept      {DFFASRHQNx1_ASAP7_75t_*}
set scan_chains    {32 clk 33 pclk}
set scan_band      10.8
set sync_pattern   {^(.*sync)\.stage\\?\[(\d+)\\?\]}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.50
set place_seed      1
set setup_margin    0

# Long nets: a chain of LVT repeaters repeater_span apart along the net,
# each driving the loads of its own stretch. Nets with more loads are left
# to repair's buffer trees.
set repeater_cell      BUFx8_ASAP7_75t_L
set repeater_span      120.0
set repeater_max_loads 20
set repeater_rows      32
set repeater_row_step  1.08

# The first rows beside the tiles are left to the wires that drop onto the
# tile pins; repeaters there overflowed the router at the pins' mouths.
set repeater_row_clear 4.32


# The cong_out registers stand at the east end, beside their ports.
set east_registers  {u_cong_exchange.cong_out*}

set port_buffer     BUFx2_ASAP7_75t_R
set repair_dont_use {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, as in the tile. The tree builder builds the row registers'
# trees and pclk's; the tiles' clock pins hang on a trunk of the flow's own.
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew         20
set clock_wire_layers    {M6 M7}
set sram_clock_pins      {rclk wclk}

# Each SRAM clock pin loads its gate with 25 fF, which an ICGx1 drove with
# a slew of over 700 ps, so the gates are upsized and stand at the pins.
set sram_gate_cell       ICGx4_ASAP7_75t_R
set sram_gate_offset     4.0

# Tile clock trunk: BUFx12 at most trunk_span apart, on a row trunk_rise
# above the tiles' clock pins, on M6 and M7 at double spacing. A BUFx12
# takes about 43 ps at SS however lightly loaded, so the spans are long.
# Each tile has a last cell of its own: one cell for two tiles left 76 ps
# of slew at a pin, which raised that tile's hold time by 11 ps (run T3).
# Double width as well cost 45 ps of latency at SS (T6 against T8).
set trunk_cell           BUFx12_ASAP7_75t_L
set trunk_span           180.0
set trunk_leaf_tiles     1
set trunk_rise           2.16
set trunk_layers         M6-M7
set trunk_ndr_width      *1
set trunk_ndr_spacing    *2

# Ingress ports count from the row registers' mean clock, and the tiles'
# input registers need the data held past it, while the ingress valid bits
# reach tile 7 late. The row registers are therefore clocked a fixed lag
# after their tile's clock pin at FF, longer than the tiles' own tree (122
# to 155 ps by their Liberty). Delay cells ahead of each register tap set
# it at the tree stage and again on the global route. A lag of 145 ps left
# the valid bits 14 ps short of setup at SS (T5); 138 ps meets both.
set register_tap_cell      BUFx4_ASAP7_75t_L
set row_register_lag       138
set register_delay_cell    BUFx2_ASAP7_75t_L
set register_delay_max     40

# The congestion input registers capture ports that count from the row
# registers' own mean clock, over 16 ps of wire, and needed 1,119 hold
# buffers in release 1.2 (about 53 ps short each at FF, most of it the
# derates of 410 ps of insertion). A tap of their own clocks them earlier
# than the rest, which their inputs' 400 ps of setup room in a 610 ps
# budget allows. Without lag cells they came 63 ps ahead of the mean at SS,
# over the port registers' 55.5 ps window (trial t2, sign-off). A lag of
# 112 ps at FF, 26 ps short of the others', puts them some 45 ps ahead at
# SS, since the lags at SS are 1.72 times those at FF.
#
# The core reset synchronizer shares that tap. Its reset reaches tile 7
# over some 800 um, where the tile's reset tree takes 120 ps of setup at
# SS, and with the full lag it missed by 14 ps at 1.000 ns (attempt A3).
set row_early_registers    {u_cong_exchange.cong_in_q* u_core_reset_sync.*}
set row_early_lag          112

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired 5 ps past its check at the tree, and 10 ps past it at
# global route: F2's routed ingress read 8 ps worse than its global route.
# Setup is repaired 30 ps past its check at global route. With none, the
# flow's own extraction read -2.4 ps and sign-off's parasitics left an
# ingress valid bit into tile 7 7.9 ps short (F8). With 10 ps at 1.000 ns
# the repair left a BUFx6f as the last repeater before tile 7's valid pin,
# whose slew raised the pin's setup, and the bit missed by 2.1 ps (A7); 20
# gave +3.9 ps (A8) and 30, with SLVT flit gates, +4.8 ps (A11).
set hold_margin          5
set groute_hold_margin   10
set cts_setup_margin     0
set groute_setup_margin  30

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Global routing holds 10% of the tracks back for the detailed router. With
# the tile's 15%, single gcells of M6 and M7 ran one track over where the
# allocator buses meet the M7 straps, at 37% of M6 in use.
set route_adjustment     0.10

# A few tracks over at the mouths of the tiles' allocator pins, where 800
# pins stand at 60 nm along each tile's south edge, are left to the detailed
# router; more fail the stage.
set route_overflow_max   8

# Fill and decap in both flavours, so that every gap finds its implant
set filler_cells {}
foreach vt $vt_flavours {
    foreach cell {FILLER FILLERxp5 DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}
