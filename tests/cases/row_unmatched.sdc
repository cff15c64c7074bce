# ============================================================================
# row_unmatched.sdc : row constraints with one that matches nothing
# ============================================================================
source constraints/xbar_row.sdc

# Names a port that the row lacks
set_false_path -from [get_ports no_such_port]
