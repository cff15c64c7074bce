# ============================================================================
# clock_report.tcl : clock arrival at tiles, SRAMs and row flops
# ============================================================================
# Sourced by a stage with the built trees loaded and timed.

# Arrival of the capturing clock at pin, from a setup path into endpoint
proc capture_arrival {endpoint pin corner} {
    with_output_to_variable text {
        report_checks -path_delay max -corner $corner -to [get_pins $endpoint] -format full_clock_expanded -digits 1
    }
    set arrival ""
    foreach line [split $text "\n"] {
        if {[string first " $pin " $line] >= 0 && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\^} $line -> delay time]} {
            set arrival [format %.1f [expr {$time - 1111.0}]]
        }
    }
    return $arrival
}

set channel [open $report_dir/clock_arrivals.rpt w]
foreach corner {slow fast} {
    set arrivals {}
    foreach tile [tiles] {
        set name [string map {\\ {}} [$tile getName]]
        lappend arrivals [capture_arrival $name/req_in\[0\] $name/clk $corner]
    }
    puts $channel [format "%-5s tiles  %s" $corner $arrivals]
    set arrivals {}
    foreach sram [srams] {
        set name [string map {\\ {}} [$sram getName]]
        lappend arrivals [capture_arrival $name/waddr_in\[0\] $name/wclk $corner]
    }
    puts $channel [format "%-5s srams  %s" $corner $arrivals]
}
close $channel
puts [read [set channel [open $report_dir/clock_arrivals.rpt]]]
close $channel
foreach corner {slow fast} {
    report_clock_latency -clock clk -corner $corner -digits 1
}
