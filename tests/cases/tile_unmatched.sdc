# ============================================================================
# tile_unmatched.sdc : tile constraints with one that matches nothing
# ============================================================================
source constraints/xbar_tile.sdc

# Names a port that the tile lacks
set_false_path -from [get_ports no_such_port]
