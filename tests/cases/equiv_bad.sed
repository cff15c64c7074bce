# ============================================================================
# equiv_bad.sed : turns the inverter that drives egr_valid[0] into a buffer
# ============================================================================
# An output's own driver is observed whatever the logic behind it, where
# the first AND2 of a netlist can lie in logic that masks it.
/^  INVx[0-9]*_ASAP7_75t_[RL] [^ ]* ($/{
    N
    /\n    \.Y(egr_valid\[0\]),$/s/INVx[0-9]*_ASAP7_75t_\([RL]\)/BUFx2_ASAP7_75t_\1/
}
