# ============================================================================
# row.mk : layout tool settings of the row flow
# ============================================================================

# laypnr's own settings for the row's timing stages, sourced after the
# constraints
export ROW_PNR_HOOK := tools/row_pnr_hook.tcl
ROW_PNR_TOOL_FILES  := tools/row_pnr_hook.tcl
