# ============================================================================
# route_checks.tcl : overflow and router marker counts
# ============================================================================

# A full global route whose overflow, read from the router's own table of
# tracks over the adjusted capacity, must be zero
proc route_without_overflow {report} {
    with_output_to_variable messages {
        global_route -verbose -congestion_iterations 100 -congestion_report_file $report
    }
    puts $messages
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)$} $messages -> horizontal vertical overflow]} {
        fail_stage "the global route printed no congestion table"
    }
    puts "global route: overflow $overflow ($horizontal horizontal, $vertical vertical)"
    if {$overflow} {
        fail_stage "global route leaves an overflow of $overflow (see $report)"
    }
}

# Markers of the router's own check on the wires as they stand, which the
# tool layer gives as router_check
if {[info exists ::env(PNR_CHECK_HOOK)] && $::env(PNR_CHECK_HOOK) ne ""} {
    source $::env(PNR_CHECK_HOOK)
}

proc router_markers {report} {
    if {[info commands router_check] eq ""} {
        fail_stage "no check of the routed wires is defined (PNR_CHECK_HOOK)"
    }
    file delete $report
    router_check $report
    if {![file exists $report]} {
        fail_stage "the router's check wrote no report"
    }
    set channel [open $report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $markers
}
