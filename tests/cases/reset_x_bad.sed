# ============================================================================
# reset_x_bad.sed : egr_valid[0] flop of the tile loses its reset
# ============================================================================
# The flop's D is taken off its reset logic and tied to its own QN, so it
# toggles from X and never takes a value.
/\\g_output\[0\]\.u_egress_ctrl\.egr_valid\$_SDFF_PP0_ /,/;/ {
    /\.QN(/ {
        h
        s/^.*\.QN(\([^)]*\)).*$/\1/
        x
    }
    /\.D(/ {
        G
        s/\.D([^)]*)\(.*\)\n\(.*\)$/.D(\2)\1/
    }
}
