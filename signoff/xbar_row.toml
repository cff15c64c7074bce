# ============================================================================
# xbar_row.toml : sign-off configuration of the crossbar row
# ============================================================================

include = ["signoff/xbar_row.limits.toml", "signoff/xbar_row_bumps.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/row/synth.v"
def   = "build/row/final.def"
gds   = "build/row/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xbar_row.sdc"]
vars = { MODE = "func" }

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
# scan_en at 0 deselects every chain. Shift and capture time them at 100 MHz.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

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
