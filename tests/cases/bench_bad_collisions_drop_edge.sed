# ============================================================================
# bench_bad_collisions_drop_edge.sed : collisions of a write's edge are lost
# ============================================================================
# The write subtracts its data, but the collisions counted at its own edge
# are dropped. Only a write landing at an edge that carries collisions shows.
# file: rtl/top/reg_file.sv
# run: apb
# expect: expected 000007d0
s/assign collision_rest  = {2'b0, collisions} + 18'(collision_count_q) - /assign collision_rest  = {2'b0, collisions} - /
s/^            collisions <= 16'(collision_count_q);/            collisions <= '0;/
