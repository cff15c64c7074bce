# ============================================================================
# scan_enable_bad.sed : one flit gate's scan enable taken from the reset
# ============================================================================
# The gate's SE pin reads the tile's reset alone, without scan_en's OR, so
# the gate no longer opens for shift.
/\\u_xbar_slice\.g_input\[0\]\.u_flit_gate\.u_icg /,/;/ s/\.SE([^)]*)/.SE(rst_n)/
