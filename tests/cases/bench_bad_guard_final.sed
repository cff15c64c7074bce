# ============================================================================
# bench_bad_guard_final.sed : guard count restarts at 16 after a final
# ============================================================================
# file: rtl/tile/voq_ctrl.sv
# run: fairness
# plusargs: +case=guard_threshold
# expect: expected the grant of slot
s/wait_slots\[read_queue\] <= 7'd0;/wait_slots[read_queue] <= 7'd16;/
