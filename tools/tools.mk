# ============================================================================
# tools.mk : commands of synthesis, layout and equivalence tools
# ============================================================================

# Synthesis: gatesyn runs a Tcl script with its words after it
SYNTH_TILE := gatesyn tools/synth_tile.tcl
SYNTH_ROW  := gatesyn tools/synth_row.tcl

# Layout: laypnr runs OpenROAD Tcl; hooks add its own reports and options
PNR        := laypnr
PNR_FLAGS  := -no_init -no_splash -threads $(THREADS) -exit
export PNR_REPORT_HOOK := tools/pnr_report_hook.tcl
export PNR_CTS_HOOK    := tools/pnr_cts_hook.tcl
export PNR_CHECK_HOOK  := tools/pnr_check_hook.tcl
export PNR_ECO_HOOK    := tools/pnr_eco_hook.tcl
export PNR_REPAIR_HOOK := tools/pnr_repair_hook.tcl
export PNR_HOLD_HOOK   := tools/pnr_hold_hook.tcl

# Equivalence: eqcheck job of a tile netlist against its RTL
EQUIV_TILE := tools/eq_tile.sh
EQUIV_BUDGET_S ?= 1800

# Files whose change means a new synthesis, proof or report
SYNTH_TOOL_FILES := tools/synth_tile.tcl
EQUIV_TOOL_FILES := tools/eq_tile.sh tools/eq_tile.job.in
PNR_TOOL_FILES   := tools/pnr_report_hook.tcl
CTS_TOOL_FILES   := tools/pnr_cts_hook.tcl
CHECK_TOOL_FILES := tools/pnr_check_hook.tcl
ECO_TOOL_FILES   := tools/pnr_eco_hook.tcl
HOLD_TOOL_FILES  := tools/pnr_hold_hook.tcl
