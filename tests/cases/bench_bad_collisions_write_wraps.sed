# ============================================================================
# bench_bad_collisions_write_wraps.sed : a COLLISIONS write edge does not saturate
# ============================================================================
# A write that leaves more than 0xFFFF with its edge's collisions wraps.
# Only a write at a saturated count, landing at an edge that carries
# collisions, shows.
# file: rtl/top/reg_file.sv
# run: apb
# expect: expected 0000ffff
s/end else if (write & sel_collisions & collision_rest\[16\]) begin/end else if (1'b0) begin/
