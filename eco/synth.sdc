# ============================================================================
# synth.sdc : synthesis constraints of ECO 1's patched row
# ============================================================================

# New COLLISIONS logic
# ----------------------------------------------------------------------------
# Synthesis only. The write's difference and the count's sum end in one carry
# network before the count's registers. Built for the full period, it came to
# about 1 ns of gates at SS, which the routed row's wires then took 220 ps
# past the clock. Asked for in 700 ps, synthesis builds a wider network, and
# the cones met the clock on the release row's placement. Sign-off times the
# registers at the full period of the row's constraints.
set_max_delay 700 -to [get_cells {u_reg_file.collisions*}]
