# ============================================================================
# flat_timing_bad.sdc : row constraints with 300 ps less clk period
# ============================================================================
# The setup uncertainty of clk grows from 30 to 330 ps, so every setup
# check on clk is timed as if the period were 300 ps shorter.

source constraints/xbar_row.sdc
set_clock_uncertainty -setup 330 [get_clocks clk]
