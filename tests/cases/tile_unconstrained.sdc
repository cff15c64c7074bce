# ============================================================================
# tile_unconstrained.sdc : a clock and no port budgets
# ============================================================================
create_clock -name clk -period 1111 [get_ports clk]
