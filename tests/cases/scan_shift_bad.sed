# ============================================================================
# scan_shift_bad.sed : one scan link of the tile cut
# ============================================================================
# The SI pin of one tile flop is tied low, which cuts its chain in every
# tile copy and leaves the flop before it driving no scan input.
/\\g_input\[0\]\.u_alloc_accept\.move_output\[1\]\$_DFFE_PP_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
