# ============================================================================
# bench_bad_pointer.sed : grant pointer ignores iteration-2 finals
# ============================================================================
# file: rtl/tile/alloc_grant.sv
# run: lengths
# expect: grants of output 15
s/assign pointer_move = fin_any & (fin_hit_it1 | ~reserve_it1_older);/assign pointer_move = fin_any \& fin_hit_it1;/
