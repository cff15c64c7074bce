# ============================================================================
# xbar_row_synth.sdc : row synthesis constraints beside the row's own
# ============================================================================

# COLLISIONS count
# ----------------------------------------------------------------------------
# Synthesis only. The write's difference and the count's sum end in one carry
# network before the count's registers. Built for the full period, it came to
# about 1 ns of gates at SS, which the routed row's wires then took 220 ps
# past the clock (ECO 1, runs/eco1_collisions.rst). Asked for in 700 ps,
# synthesis builds a wider network that meets the clock on the row's
# placement. The limit keeps that share (63%) of the grade's period, 630 ps
# at 1.0 GHz. Sign-off times the registers at the full period of the row's
# constraints.
set collisions_limit [expr {[info exists ::PERIOD_PS] ? round(0.63 * $::PERIOD_PS) : 700}]
set_max_delay $collisions_limit -to [get_cells {u_reg_file.collisions*}]
