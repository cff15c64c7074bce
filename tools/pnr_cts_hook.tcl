# ============================================================================
# pnr_cts_hook.tcl : laypnr's own bounds on the clock tree
# ============================================================================
# Sourced by flow/tile/cts.tcl, which has set cts_max_skew and cts_options.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
lappend cts_options -max_skew $cts_max_skew
