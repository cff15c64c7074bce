# ============================================================================
# clock_report.tcl : clock arrivals, register lag and hold cells of the row
# ============================================================================

# Arrival of the capturing clock at pin, from a setup path into endpoint
proc capture_arrival {endpoint pin corner} {
    with_output_to_variable text {
        report_checks -path_delay max -corner $corner -to [get_pins $endpoint] -format full_clock_expanded -digits 1
    }
    set arrival ""
    foreach line [split $text "\n"] {
        if {[string first " $pin " $line] >= 0 && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\^} $line -> delay time]} {
            set arrival [format %.1f [expr {$time - double($::PERIOD_PS)}]]
        }
    }
    return $arrival
}

proc report_clock_arrivals {} {
    global report_dir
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
        puts $channel [format "%-5s row registers' mean  %.1f" $corner [mean_clock_arrival clk $corner]]
    }
    close $channel
    puts [read [set channel [open $report_dir/clock_arrivals.rpt]]]
    close $channel
    foreach corner {slow fast} {
        report_clock_latency -clock clk -corner $corner -digits 1
    }
}

# ----------------------------------------------------------------------------
# Hold cells and hold misses by path class
# ----------------------------------------------------------------------------
proc path_class {pin} {
    foreach {class pattern} {
        ingress_flit {*/ing_flit_*}
        congestion   {*cong_*}
        allocator    {*/req_* */gnt1_* */gnt2_* */acc_* */fin_* */deficit_*}
        sram         {*g_sram*}
    } {
        foreach one $pattern {
            if {[string match $one $pin]} { return $class }
        }
    }
    return other
}

# First load past any chain of buffers
proc sink_of {iterm} {
    for {set step 0} {$step < 100} {incr step} {
        set next ""
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
                return [get_full_name [sta::db_to_sta_pin $load]]
            }
            set next [[$load getInst] findITerm Y]
        }
        if {$next eq ""} {
            foreach bterm [[$iterm getNet] getBTerms] { return [$bterm getName] }
            return ""
        }
        set iterm $next
    }
    return ""
}

proc report_hold_classes {} {
    set hold_classes [dict create ingress_flit 0 congestion 0 allocator 0 sram 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        dict incr hold_classes [path_class [sink_of [$inst findITerm Y]]]
    }
    puts "hold buffers by class: $hold_classes (total [tcl::mathop::+ {*}[dict values $hold_classes]])"

    set miss_classes [dict create ingress_flit 0 congestion 0 allocator 0 sram 0 other 0]
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        dict incr miss_classes [path_class [get_full_name [$path pin]]]
    }
    puts "hold misses at FF by class: $miss_classes"
}

# ----------------------------------------------------------------------------
# Row register lag
# ----------------------------------------------------------------------------
# Mean of early and late arrival at the fast corner
proc fast_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail_stage "no rising clock arrives at $pin"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins below a tap, through the buffers of its tree
proc tap_registers {tap} {
    set registers {}
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend registers [get_full_name [sta::db_to_sta_pin $iterm]]
            }
        }
    }
    return $registers
}

# Delay cells go ahead of each tap until its registers are clocked at least
# row_register_lag after its tile's clock pin at the fast corner, on the
# parasitics that the caller estimates.
proc set_register_lag {estimate} {
    global row_register_lag row_early_lag register_delay_cell register_delay_max
    set tile_list [tiles]
    set added 0
    foreach tap [[ord::get_db_block] getInsts] {
        if {![regexp {^row_clock_(tap|early)_(\d+)$} [$tap getName] -> kind index]} continue
        set target [expr {$kind eq "tap" ? $row_register_lag : $row_early_lag}]
        set registers [tap_registers $tap]
        set sample {}
        for {set at 0} {$at < [llength $registers]} {incr at [expr {max(1, [llength $registers] / 8)}]} {
            lappend sample [lindex $registers $at]
        }
        set tile_pin [string map {\\ {}} [[lindex $tile_list $index] getName]]/clk
        set input [get_full_name [sta::db_to_sta_pin [$tap findITerm A]]]
        lassign [$tap getLocation] x y
        set cells 0
        while 1 {
            estimate_parasitics {*}$estimate
            set lag [expr {[mean [lmap pin $sample { fast_arrival $pin }]] - [fast_arrival $tile_pin]}]
            if {$lag >= $target} break
            if {[incr cells] > $register_delay_max} {
                fail_stage "[$tap getName]: $register_delay_max delay cells leave its registers [format %.1f $lag] ps behind the tile"
            }
            # The first cell splits a trunk net, which is kept from repair.
            set net [get_nets [[[$tap findITerm A] getNet] getName]]
            unset_dont_touch $net
            insert_buffer -buffer_cell $register_delay_cell -load_pins [list $input] \
                -location [list [microns $x] [microns $y]] -buffer_name row_clock_delay -net_name row_clock_delay
            if {[string match clock_trunk* [get_full_name $net]]} {
                set_dont_touch $net
            }
        }
        puts [format "%s: %d more %s, registers %.1f ps behind the tile's clock pin at FF" \
            [$tap getName] $cells $register_delay_cell $lag]
        incr added $cells
    }
    set_dont_touch [get_cells -quiet row_clock_delay*]
    return $added
}
