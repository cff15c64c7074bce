# ============================================================================
# tools.mk : commands of synthesis, layout and equivalence tools
# ============================================================================

# Synthesis: gatesyn runs a Tcl script with its words after it
SYNTH_TILE := gatesyn tools/synth_tile.tcl
SYNTH_ROW  := gatesyn tools/synth_row.tcl

# Layout: laypnr runs OpenROAD Tcl; the hook adds its own reports
PNR        := laypnr
PNR_FLAGS  := -no_init -no_splash -threads $(THREADS) -exit
export PNR_REPORT_HOOK := tools/pnr_report_hook.tcl

# Equivalence: eqcheck job of a tile netlist against its RTL
EQUIV_TILE := tools/eq_tile.sh
EQUIV_BUDGET_S ?= 1800

# Files whose change means a new synthesis, proof or report
SYNTH_TOOL_FILES := tools/synth_tile.tcl
EQUIV_TOOL_FILES := tools/eq_tile.sh tools/eq_tile.job.in
PNR_TOOL_FILES   := tools/pnr_report_hook.tcl
