# ============================================================================
# row_pnr_hook.tcl : laypnr settings of the row's timing stages
# ============================================================================
# Sourced by flow/row/open.tcl after the constraints, when ROW_PNR_HOOK
# names it.

# laypnr's repair sharpened every net into or over the tiles against
# crosstalk, which no sign-off limit asks for: 5,151 buffers at global route.
set_signoff_parts -noise_cures 0
