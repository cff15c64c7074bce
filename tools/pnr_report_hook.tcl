# ============================================================================
# pnr_report_hook.tcl : laypnr's own reports on the placed tile
# ============================================================================
# Sourced by flow/tile/report.tcl, which has set report_dir and summary.

# Failing paths by register, with where their time goes
report_failing_paths -format tsv -file $report_dir/placed_failing.tsv

# Routability: a global route of a copy, which changes nothing
set routable [check_routability -allow_congestion -report_file $report_dir/placed_congestion.rpt]
lappend summary routable $routable
