# ============================================================================
# bench_bad_collisions_no_floor.sed : a COLLISIONS write below 0 wraps
# ============================================================================
# A write of more than the count wraps modulo 2^16 instead of stopping at 0.
# file: rtl/top/reg_file.sv
# run: apb
# expect: COLLISIONS reads 0000edcc, expected 00000000
s/assign collision_floor = collisions < access_wdata\[15:0\];/assign collision_floor = 1'b0;/
s/end else if (write & sel_collisions & collision_rest\[16\]) begin/end else if (write \& sel_collisions \& (collision_rest[17:16] == 2'b01)) begin/
