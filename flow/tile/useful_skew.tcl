# ============================================================================
# useful_skew.tcl : later clocks for registers that capture late data
# ============================================================================

proc worst_setup_slack {args} {
    set paths [find_timing_paths -scene slow -path_delay max {*}$args]
    if {![llength $paths]} { return "" }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

proc least {args} {
    set values [lsearch -all -inline -not $args ""]
    if {![llength $values]} { return "" }
    tcl::mathfunc::min {*}$values
}

# Setup slack into a data pin and out of a clock pin at the slow corner.
# Port paths are moved by port_shift, the amount by which sign-off reads
# the input paths worse and the output paths better than this session.
proc slack_into {pin port_shift} {
    set from_ports [worst_setup_slack -from [all_inputs] -to $pin]
    if {$from_ports ne ""} {
        set from_ports [expr {$from_ports - $port_shift}]
    }
    least $from_ports [worst_setup_slack -from [all_registers -clock_pins] -to $pin]
}

proc slack_out_of {clock_pin port_shift} {
    set to_ports [worst_setup_slack -from $clock_pin -to [all_outputs]]
    if {$to_ports ne ""} {
        set to_ports [expr {$to_ports + $port_shift}]
    }
    least $to_ports [worst_setup_slack -from $clock_pin -to [all_registers -data_pins]]
}

# Registers whose data input has under capture_limit ps of setup slack, and
# whose own launches have launch_spare ps or more, are clocked one buffer
# later. One buffer serves the chosen registers of a leaf net, and a
# register behind such a buffer already gets no second one.
proc delay_late_registers {buffer_cell capture_limit launch_spare {port_shift 0}} {
    set chosen {}
    foreach path [find_timing_paths -scene slow -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$capture_limit + max($port_shift, 0)}]] {
        set pin [$path pin]
        if {[get_property $pin is_port]} continue
        set register [$pin instance]
        if {![string match SDF* [get_property $register ref_name]]} continue
        set clock_pin [get_pins [get_full_name $register]/CLK]
        if {[dict exists $chosen [get_full_name $clock_pin]]} continue
        if {[slack_into $pin $port_shift] >= $capture_limit} continue
        set spare [slack_out_of $clock_pin $port_shift]
        if {$spare eq "" || $spare < $launch_spare} continue
        set net [get_nets -of_objects $clock_pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[string match useful_skew* [get_full_name [$driver instance]]]} continue
        dict set chosen [get_full_name $clock_pin] [list [get_full_name $net] $clock_pin]
    }
    set leaves {}
    dict for {name entry} $chosen {
        dict lappend leaves {*}$entry
    }
    dict for {net pins} $leaves {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name useful_skew -net_name useful_skew
    }
    puts "useful skew: [dict size $chosen] registers on [dict size $leaves] leaf nets clocked one buffer later"
}

# Mid arrival at the slow corner of a register clock pin
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail_stage "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Registers whose data input has under target ps of setup slack, where
# their launches have more to spare, move, clock pin alone, to a nearby leaf
# net of the tree that arrives later by enough to reach the target and
# leaves the launches margin ps. This gives a few picoseconds where a buffer
# gives twenty. Each move is timed again and taken back if it misses, and a
# leaf net gains or loses one register at most, since the registers that
# stay on it see its new load. The nets whose pins changed are returned.
# The clock gate or port that a clock net hangs from, through buffers and
# inverters of the tree.
proc clock_root {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return [$inst getName]
        }
        set net $input
    }
}

# A register moves only to a leaf under its own clock gate, so that its
# enable stays as it was.
proc move_to_later_leaves {reach target margin {port_shift 0}} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $leaves $name]} continue
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} continue
        set inst [$block findInst [get_full_name [$driver instance]]]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict set leaves $name [list [clock_arrival $pin] $x $y [clock_root $name]]
    }
    set touched {}
    set moved 0
    set undone 0
    foreach path [find_timing_paths -scene slow -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$target + max($port_shift, 0)}]] {
        set pin [$path pin]
        if {[get_property $pin is_port]} continue
        set register [get_full_name [$pin instance]]
        if {![string match SDF* [get_property [$pin instance] ref_name]]} continue
        set need [expr {$target - [slack_into $pin $port_shift]}]
        if {$need <= 0} continue
        set clock_pin [get_pins $register/CLK]
        set spare [slack_out_of $clock_pin $port_shift]
        if {$spare eq "" || $spare - $margin < $need} continue
        set now [clock_arrival $clock_pin]
        set own [get_full_name [get_nets -of_objects $clock_pin]]
        if {[dict exists $touched $own]} continue
        lassign [[$block findInst $register] getLocation] rx ry
        set own_root [lindex [dict get $leaves $own] 3]
        set choices {}
        dict for {name entry} $leaves {
            lassign $entry arrival x y root
            set later [expr {$arrival - $now}]
            if {$name eq $own || $root ne $own_root || [dict exists $touched $name]} continue
            if {$later < $need || $later > $spare - $margin} continue
            set distance [expr {abs($x - $rx) + abs($y - $ry)}]
            if {$distance <= [dbu $reach]} {
                lappend choices [list $distance $name]
            }
        }
        set iterm [[$block findInst $register] findITerm CLK]
        foreach choice [lsort -integer -index 0 $choices] {
            set name [lindex $choice 1]
            $iterm disconnect
            $iterm connect [$block findNet $name]
            set into [slack_into $pin $port_shift]
            set out [slack_out_of [get_pins $register/CLK] $port_shift]
            if {$into >= $target && ($out eq "" || $out >= $margin)} {
                dict set touched $own 1
                dict set touched $name 1
                incr moved
                break
            }
            $iterm disconnect
            $iterm connect [$block findNet $own]
            incr undone
        }
    }
    puts "useful skew: $moved registers moved to a later leaf net, $undone tries taken back"
    return [dict keys $touched]
}

# Port shift of a sign-off run, from its worst setup path at the slow corner
# timed here as well. A report whose worst path neither starts nor ends at a
# port gives none.
proc signoff_port_shift {report} {
    if {![file exists $report]} {
        fail_stage "no sign-off setup report at $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set lines [split $text \n]
    set arrival [lsearch -regexp $lines {data arrival time$}]
    if {![regexp -line {^Startpoint: (\S+) \((.*)\)$} $text -> start start_kind]
        || ![regexp -line {^Endpoint: (\S+)} $text -> end]
        || ![regexp -line {^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $text -> theirs]
        || $arrival < 1
        || ![regexp {[v^] (\S+) \(\S+\)$} [lindex $lines $arrival-1] -> end_pin]} {
        fail_stage "the worst path of $report could not be read"
    }
    set theirs [expr {1000.0 * $theirs}]
    if {[string match "input port*" $start_kind]} {
        set ours [worst_setup_slack -from [get_ports $start] -to [get_pins $end_pin]]
        set shift [expr {$ours - $theirs}]
    } elseif {[llength [get_ports -quiet $end]]} {
        set ours [worst_setup_slack -from [get_pins $start/CLK] -to [get_ports $end]]
        set shift [expr {$theirs - $ours}]
    } else {
        set shift 0.0
        set ours $theirs
    }
    puts [format "port shift: sign-off reads %.1f ps where this session reads %.1f (%s to %s), shift %.1f ps" \
        $theirs $ours $start $end $shift]
    return $shift
}
