# xbar_tile at the 1.0 GHz grade: limits from the Lodgepole-XBAR
# specification's grade (doc/plan.rst, section 11), on the same outline as
# the 900 MHz sign-off of signoff/xbar_tile.limits.toml
kind = "block"
kit = "asap7"

# planned 25,000 instances; ceiling at twice that
cells = 50000

[limits]
# 3% at 1.25 times full-load power, as 2.4% at full load: tile 0.4, top 2.0
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=full +period_ns=1.0"
corner = "SS"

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

# same outline as at 900 MHz: 54% utilization after scan, clock tree, repair and ECO
[[goal]]
figure = "die_area_um2"
max = 9825
