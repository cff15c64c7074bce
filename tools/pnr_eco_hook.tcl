# ============================================================================
# pnr_eco_hook.tcl : laypnr's own pricing for the timing ECO
# ============================================================================
# Sourced by flow/tile/eco.tcl ahead of its repairs.

# laypnr's setup repair stops a near miss where the next step costs more area
# than its default price of period; the ECO adds few cells to a core with
# room, so a miss of a few picoseconds is worth more.
set_opt_config -area_per_period 30
