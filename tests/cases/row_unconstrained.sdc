# ============================================================================
# row_unconstrained.sdc : the row's clocks and no port budgets
# ============================================================================
create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
