# ============================================================================
# pnr_check_hook.tcl : laypnr's check of the wires as they stand
# ============================================================================
# Sourced by flow/tile/route_checks.tcl; router_check writes the report.

proc router_check {report} {
    detailed_route -check_only -output_drc $report
}
