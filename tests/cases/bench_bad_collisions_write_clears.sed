# ============================================================================
# bench_bad_collisions_write_clears.sed : a COLLISIONS write clears, as in revision 1
# ============================================================================
# The write clears the count and loses the collisions of its edge.
# file: rtl/top/reg_file.sv
# run: apb
# expect: COLLISIONS reads 00000000, expected 00000002
s/^        end else if (write & sel_collisions & collision_floor) begin$/        end else if (write \& sel_collisions) begin\n            collisions <= '0;\n&/
