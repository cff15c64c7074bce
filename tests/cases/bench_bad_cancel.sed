# ============================================================================
# bench_bad_cancel.sed : input 1's final frees input 2 for iteration 2
# ============================================================================
# The output test is inverted for the pair of inputs that the fairness
# run's cancellation case drives, in every tile.
# file: rtl/tile/port_hold.sv
# run: fairness
# plusargs: +case=hold_cancel
# expect: input 3: expected the grant of slot
s/(fin_holds\[k\] & (fin_output\[k\] == acc_output\[i\]))/(fin_holds[k] \& ((fin_output[k] == acc_output[i]) ^ (i == 2 \&\& k == 1)))/
