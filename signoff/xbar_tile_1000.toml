# ============================================================================
# xbar_tile_1000.toml : sign-off at the 1.0 GHz grade of the hardened tile
# ============================================================================

include = "signoff/xbar_tile_1000.limits.toml"
design  = "designs/xbar_tile.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# A layout built in another folder is judged with -D tile=FOLDER, and the
# layout before its ECO with -D layout=finished.
[vars]
tile   = "build/tile"
layout = "final"

[files]
synth = "$tile/synth.v"
def   = "$tile/$layout.def"
gds   = "$tile/$layout.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xbar_tile.sdc"]
vars = { MODE = "func", PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_tile.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc  = ["constraints/xbar_tile.sdc"]
vars = { MODE = "capture" }

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]",
          "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration bus is the register file's 32-bit write data; no register that a tile shadows has a field above bit 19"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer for test_mode to bypass; the port keeps the tile's pins those of the row's test interface"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets of the tile at 1.000 ns, from the row's (doc/plan.rst, section 11)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = ["req_in*", "gnt1_in*", "gnt2_in*", "acc_in*", "fin_in*", "deficit_in*", "sram_rdata*", "cfg_*", "cong_remote*", "rst_n", "scan_en", "test_mode", "scan_in*"]
modes    = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name      = ["req_out*", "gnt1_out*", "gnt2_out*", "acc_out*", "fin_out*", "deficit_out*"]
modes     = ["func"]
output_pct = [0.0, 82.0]

[[timing.port]]
name     = ["ing_desc_valid*", "ing_desc_slot*", "ing_desc_len*", "ing_desc_group*", "ing_desc_hash*", "ing_flit_*", "egr_credit*"]
modes    = ["func"]
input_pct = [0.0, 55.0]

[[timing.port]]
name      = ["ing_desc_ready*", "ing_grant_*", "egr_valid*", "egr_sop*", "egr_eop*", "egr_data*"]
modes     = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name      = ["sram_ren*", "sram_raddr*", "sram_wen*", "sram_wlink*", "sram_waddr*", "sram_wdata*", "cong_local*", "stat_*", "scan_out*"]
modes     = ["func"]
output_pct = [0.0, 55.0]

# tile_id is tied at the top beside the tile's pins
[[timing.port]]
name     = ["tile_id*"]
modes    = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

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
