# ============================================================================
# pnr_hold_hook.tcl : laypnr's option for hold repair of missed ends only
# ============================================================================
# Sourced by hold_repair_options in flow/common/stage.tcl.

# laypnr's hold repair also pads ends that already meet the margin wherever
# setup has room, which took 2,310 of release 1.2's 3,452 row hold buffers.
lappend hold_repair_options -hold_missed_only
