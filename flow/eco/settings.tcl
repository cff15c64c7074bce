# ============================================================================
# settings.tcl : ECO settings on the routed row
# ============================================================================

source flow/row/settings.tcl

# Repair may swap a start cell to SLVT, which keeps its footprint, so every
# session on the ECO's row reads the SLVT views, and fill comes in all three
# flavours, so that a gap beside an SLVT cell finds its implant.
read_final_flavours

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# The ECO starts from a routed row and writes a row of its own. Sign-off's
# parasitics of the start time the repair.
set eco_dir       [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]
set eco_start_db  [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "build/row/final.odb"}]
set eco_spef_dir  [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/signoff/xbar_row/parasitics"}]
set report_dir    $eco_dir/reports
file mkdir $report_dir

# A functional ECO names its cones, written by scripts/eco_cones.py; a
# timing ECO names none.
set eco_cones     [expr {[info exists ::env(ECO_CONES)] ? $::env(ECO_CONES) : ""}]

set eco_cones_db  $eco_dir/1_cones.odb
set eco_repair_db $eco_dir/2_repaired.odb
set eco_groute_db $eco_dir/3_global_route.odb
set eco_routed_db $eco_dir/4_routed.odb
set final_db      $eco_dir/final.odb
set final_def     $eco_dir/final.def
set final_v       $eco_dir/final.v
set final_spef    $eco_dir/final.spef

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# New cells go to the free site nearest the mean place of the pins they
# connect, at most eco_place_reach um away.
set eco_place_reach 40

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup and hold are repaired 22 and 12 ps past their checks, on sign-off's
# parasitics of the start row. The stage's own routes then cost up to 3.6 ps
# of hold (A3 at 1.000 ns: 9.1 ps here, 5.5 ps at sign-off on cong_in) and
# up to 11 ps of setup (A14: +18.8 ps here, +7.9 ps at sign-off into tile
# 7), and sign-off must read at least 8.0 and 7.5 ps. Sizes keep their footprint
# and no start cell moves, so only new cells need places.
set eco_setup_margin 22
set eco_hold_margin  12
set eco_slvt_rounds  4

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# LVT and SLVT start cells whose paths keep the setup margin plus the guard
# at the slow corner, and the hold margin plus its guard at the fast one,
# go to RVT in place. A functional ECO whose goals bound the resized cells
# turns it off with ECO_RECOVER=0. With a guard of 2 ps the stage read 9.6 ps
# on the congestion bus into tile 7 and sign-off 7.7 ps after the route
# (trial t3), so the guard is 6 ps.
set eco_recover             [expr {[info exists ::env(ECO_RECOVER)] ? $::env(ECO_RECOVER) : 1}]
set eco_recover_guard       6.0
set eco_recover_hold_margin 7.5
set eco_recover_hold_guard  1.0

# A swap is taken back where the slew at its cell's output or loads passes
# 300 ps, 20 ps under the kit's 320 ps. On the row of commit b2c7e06 the
# recovery swapped repeater_1192 of the allocator bus to RVT with setup to
# spare, and sign-off read 333 ps at the next repeater's input (this stage
# read 353 ps there).
set eco_recover_max_slew    300.0

# Percent of each slew limit kept in hand by the slew repair. On the row of
# commit b2c7e06 sign-off read 328.6 ps at repeater_1193/A, the end of a
# 172 um stretch of the allocator bus, against 320 ps, and the next worst
# pins were at 307 and 287 ps.
set eco_slew_margin         10
set eco_slew_buffer         BUFx12f_ASAP7_75t_L
