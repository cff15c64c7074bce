# ============================================================================
# clock_report.tcl : register clock arrivals against their mean
# ============================================================================

# Rising-edge arrival at each register, midway between early and late, by
# corner. Clock gates are left out, as the port budgets leave them out.
proc register_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[string match ICG* [get_property $inst ref_name]]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            fail_stage "no rising clock arrival at [get_full_name $pin]"
        }
        dict set arrivals [get_full_name $inst] [expr {($early + $late) / 2.0}]
    }
    return $arrivals
}

# Registers under each clock gate, found through the tree's buffers
proc gated_registers {} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set found {}
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match BUF* [[$load getMaster] getName]]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                    }
                } else {
                    lappend found [string map {\\ {}} [$load getName]]
                }
            }
        }
        dict set groups [string map {\\ {}} [$inst getName]] $found
    }
    return $groups
}

# Every register is held to the window around the mean, a superset of the
# registers on port paths, since rst_n alone reaches most of them in func
# mode. Registers under the early tap's gates have a window of their own.
# Gated branches are reported by their mean offset.
proc check_port_registers {report} {
    global port_register_window early_register_window early_tap_gates early_tap
    set channel [open $report w]
    set groups [gated_registers]
    set early {}
    dict for {gate registers} $groups {
        if {$early_tap && [regexp $early_tap_gates $gate]} {
            foreach name $registers { dict set early $name 1 }
        }
    }
    set late 0
    foreach corner {slow fast} {
        set arrivals [register_arrivals $corner]
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set offsets [lsort -real -index 1 [lmap {name time} $arrivals { list $name [expr {$time - $mean}] }]]
        lassign [lindex $offsets 0] first_name first
        lassign [lindex $offsets end] last_name last
        puts $channel [format "%-5s registers %d  mean %.1f ps  earliest %+.1f (%s)  latest %+.1f (%s)" \
            $corner [llength $values] $mean $first $first_name $last $last_name]
        set early_offsets {}
        foreach entry $offsets {
            lassign $entry name offset
            set window $port_register_window
            if {[dict exists $early $name]} {
                set window $early_register_window
                lappend early_offsets $offset
            }
            if {abs($offset) > $window} {
                puts $channel [format "      outside %+.1f ps (window %s)  %s" $offset $window $name]
                incr late
            }
        }
        if {[llength $early_offsets]} {
            puts $channel [format "      %d early-tap registers, lead on the mean %.1f ps, earliest %+.1f ps" \
                [llength $early_offsets] [expr {-[tcl::mathop::+ {*}$early_offsets] / [llength $early_offsets]}] \
                [tcl::mathfunc::min {*}$early_offsets]]
        }
        set worst_gate ""
        set worst_gap 0
        dict for {gate registers} $groups {
            set times [lmap name $registers { if {[dict exists $arrivals $name]} { dict get $arrivals $name } else continue }]
            if {![llength $times]} continue
            set gap [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            if {abs($gap) >= abs($worst_gap)} {
                set worst_gap $gap
                set worst_gate $gate
            }
        }
        puts $channel [format "      %d clock gates; gated branch furthest from the mean %+.1f ps (%s)" \
            [dict size $groups] $worst_gap $worst_gate]
    }
    close $channel
    puts [read [set channel [open $report]]]
    close $channel
    if {$late} {
        fail_stage "$late register arrivals lie over their window from the mean (see $report)"
    }
}

# Buffer tree of scan_en: levels, widest net and the enables it reaches
proc check_scan_enable_tree {report fanout_limit} {
    set block [ord::get_db_block]
    set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
    set sinks 0
    set widest 0
    set depth 0
    set channel [open $report w]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set widest [expr {max($widest, [llength $loads])}]
        set depth  [expr {max($depth, $level)}]
        if {[llength $loads] > $fanout_limit} {
            puts $channel "net [$net getName] at level $level drives [llength $loads] pins"
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            # Repair may drive a branch with a clock inverter (CKINVDC). The
            # ingress flit gates take scan_en through the reset's OR gate.
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]
                || ([$master findMTerm CLK] eq "NULL" && [$master findMTerm SE] eq "NULL")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [list [$out getNet] [expr {$level + 1}]]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                incr sinks
            }
        }
    }
    set enables 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SE] ne "NULL"} { incr enables }
    }
    puts $channel "scan_en: $sinks of $enables enable pins, $depth levels of buffers, widest net $widest pins"
    close $channel
    puts [read [set channel [open $report]]]
    close $channel
    if {$sinks != $enables || $widest > $fanout_limit} {
        fail_stage "scan_en tree reaches $sinks of $enables enables, widest net $widest pins (limit $fanout_limit)"
    }
}
