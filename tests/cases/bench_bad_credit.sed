# ============================================================================
# bench_bad_credit.sed : a final of any length checked as 3 flits
# ============================================================================
# file: rtl/tile/alloc_grant.sv
# run: lengths
# expect: flit beyond the
s/(fin_hit\[i\] & (fin_in\[10\*i+4 +: 3\] == 3'(l)));/(fin_hit[i] \& (fin_in[10*i+4 +: 3] == 3'(l))) | (l == 2);/
