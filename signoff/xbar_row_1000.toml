# ============================================================================
# xbar_row_1000.toml : sign-off at the 1.0 GHz grade of the crossbar row
# ============================================================================

include = ["signoff/xbar_row_1000.limits.toml", "signoff/xbar_row_bumps.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The row is judged after its post-route timing stage (build/eco). The
# routed row before it is timed with -D row=build/row, for the stage's
# parasitics.
[vars]
row = "build/eco"

[files]
synth = "build/row/synth.v"
def   = "$row/final.def"
gds   = "$row/final.gds"

# The post-route stage swaps cells in place and may add repair buffers, but
# moves no cell of the routed row and keeps its ports, pins and tree.
[frozen]
start  = "build/row/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the post-route timing stage edits the routed row in place"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xbar_row.sdc"]
vars = { MODE = "func", PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_row.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/xbar_row.sdc"]
vars = { MODE = "capture" }

# ----------------------------------------------------------------------------
# Test ports in func mode
# ----------------------------------------------------------------------------
# Static in functional mode: the chip's test controller holds them, and
# scan_en at 0 deselects every chain. Sign-off wants a budget above 0, so
# they count 10 ps from the clock. Shift and capture time them at 100 MHz.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.01]
output_ns = [0.0, 0.01]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The layout's SRAM abstract has its supply bars clear of the pins; it is
# written from the kit's by scripts/row_sram_lef.py.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/row/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.sv"]

# The tile's views come from the tile flow.
[[macro]]
name = "xbar_tile"
lef  = "build/tile/views/xbar_tile.lef"
gds  = "build/tile/final.gds"
lib  = { SS = "build/tile/views/xbar_tile_SS.lib", TT = "build/tile/views/xbar_tile_TT.lib", FF = "build/tile/views/xbar_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave carries write data bits 19:0 into the bridge; no register has a field above bit 19"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. The APB bridge passes a request toggle to
# clk and an acknowledge toggle back, each through four flops, and each half
# is held in reset by the other domain's reset copy (two plain flops).
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge_pclk.req_toggle", "u_apb_bridge_clk.ack_toggle"]
stages   = 4
gated_by = ["u_apb_bridge_clk.u_apb_reset_sync.stage", "u_apb_bridge_pclk.u_core_reset_sync.stage"]
reason   = "bridge request and acknowledge toggles; each half is also cleared by the other domain's reset copy"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge_pclk.req_write", "u_apb_bridge_pclk.req_addr", "u_apb_bridge_pclk.req_wdata"]
to     = ["u_apb_bridge_clk.access_write", "u_apb_bridge_clk.access_addr", "u_apb_bridge_clk.access_wdata"]
reason = "request word held from its toggle until the acknowledge; clk loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge_clk.rsp_rdata", "u_apb_bridge_clk.rsp_error"]
to     = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "response word held from the acknowledge toggle until the next request; pclk loads it on the synchronized toggle"

# Each reset asserts at once in its own domain and leaves it through two
# flops, and reaches the other domain through a plain two-flop copy.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first", "u_core_reset_sync.second", "u_apb_bridge_pclk.u_core_reset_sync.stage"]
modes  = ["func"]
reason = "core reset synchronizer, and the APB half's copy of the core reset"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.first", "u_apb_reset_sync.second", "u_apb_bridge_clk.u_apb_reset_sync.stage"]
modes  = ["func"]
reason = "APB reset synchronizer, and the core half's copy of the APB reset"

# In capture, test_mode takes both resets past their synchronizers to the
# registers, and the tester changes them only while the clocks are stopped.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["capture"]
reason = "reset bypass of test mode; resets change only with the clocks stopped"

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# The grade keeps release 1.3's margins in every mode: setup at least
# 8.0 ps at SS and hold at least 7.5 ps at FF.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.008

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.008

[[goal]]
figure = "setup_slack_capture_SS_ns"
min    = 0.008

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0075

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0075

[[goal]]
figure = "hold_slack_capture_FF_ns"
min    = 0.0075

# The post-route stage moves no cell of the routed row.
[[goal]]
figure = "cells_moved"
max    = 0
