# ============================================================================
# bench_bad_guard_idle.sed : guard count rests at 16 without a request
# ============================================================================
# file: rtl/tile/voq_ctrl.sv
# run: fairness
# plusargs: +case=guard_threshold
# expect: inputs request it in the slot
/if (!request_next\[q\]) begin/{
    n
    s/wait_slots\[q\] <= 7'd0;/wait_slots[q] <= 7'd16;/
}
