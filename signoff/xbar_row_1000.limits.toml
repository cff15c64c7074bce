# xbar_row at the 1.0 GHz grade: limits from the Lodgepole-XBAR
# specification's grade (doc/plan.rst, section 11), on the same outline and
# pin plan as the 900 MHz sign-off of signoff/xbar_row.limits.toml
kind = "block"
kit = "asap7"

# planned 12,000 instances; ceiling at twice that
cells = 24000

[limits]
# 3% at 1.25 times full-load power, as 2.4% at full load: top 2.0, tile 0.4
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=full +period_ns=1.0"
corner = "SS"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB3, 4 ns each way
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# congestion state from the other rows: 54.9% of the period, as at 900 MHz
[[timing.port]]
name = ["cong_in*"]
modes = ["func"]
input_pct = [0.0, 54.9]

# ingress inputs 45% of the period; ingress, egress and congestion outputs 50%
[[timing.port]]
name = ["ing_*", "egr_*", "cong_out*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]

# scan shift and capture at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# mean delivered rate per port under saturated uniform minimum packets, at 1.000 ns
[[goal]]
figure = "bench_port_gbps"
min = 200

# same outline as at 900 MHz: 157,539 um2
[[goal]]
figure = "die_area_um2"
max = 157540
