# ============================================================================
# bench_bad_collisions_high_bits.sed : a COLLISIONS write subtracts data bits 19:16 too
# ============================================================================
# file: rtl/top/reg_file.sv
# run: apb
# expect: COLLISIONS reads 00000000, expected 00000001
s/ - {2'b0, access_wdata\[15:0\]};/ - 18'(access_wdata);/
s/assign collision_floor = collisions < access_wdata\[15:0\];/assign collision_floor = 18'(collisions) < 18'(access_wdata);/
