# ============================================================================
# bench_bad_collisions_data_ignored.sed : a COLLISIONS write ignores its data
# ============================================================================
# file: rtl/top/reg_file.sv
# run: apb
# expect: COLLISIONS reads 00000003, expected 00000001
s/ - {2'b0, access_wdata\[15:0\]};/ - 18'd0;/
s/assign collision_floor = collisions < access_wdata\[15:0\];/assign collision_floor = 1'b0;/
