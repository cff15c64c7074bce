# ============================================================================
# bench_bad_collisions_no_saturation.sed : COLLISIONS wraps instead of saturating
# ============================================================================
# file: rtl/top/reg_file.sv
# run: apb
# expect: COLLISIONS reads 00000190, expected 0000ffff
s/end else if (write & sel_collisions & collision_rest\[16\]) begin/end else if (1'b0) begin/
s/end else if (collision_sum\[16\]) begin/end else if (1'b0) begin/
