# ============================================================================
# useful_skew.tcl : later clocks for registers that capture late data
# ============================================================================

proc worst_setup_slack {args} {
    set paths [find_timing_paths -scene slow -path_delay max {*}$args]
    if {![llength $paths]} { return "" }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# Registers whose data input has under capture_limit ps of setup slack, and
# whose own launches have launch_spare ps or more, are clocked one buffer
# later. One buffer serves the chosen registers of a leaf net, and a
# register behind such a buffer already gets no second one.
proc delay_late_registers {buffer_cell capture_limit launch_spare} {
    set chosen {}
    foreach path [find_timing_paths -scene slow -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $capture_limit] {
        set pin [$path pin]
        if {[get_property $pin is_port]} continue
        set register [$pin instance]
        if {![string match SDF* [get_property $register ref_name]]} continue
        set clock_pin [get_pins [get_full_name $register]/CLK]
        if {[dict exists $chosen [get_full_name $clock_pin]]} continue
        set spare [worst_setup_slack -from $clock_pin]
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
# gives twenty. The nets whose pins changed are returned.
proc move_to_later_leaves {reach target margin} {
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
        dict set leaves $name [list [clock_arrival $pin] $x $y]
    }
    set touched {}
    set moved 0
    foreach path [find_timing_paths -scene slow -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $target] {
        set pin [$path pin]
        if {[get_property $pin is_port]} continue
        set register [get_full_name [$pin instance]]
        if {![string match SDF* [get_property [$pin instance] ref_name]]} continue
        set need [expr {$target - [sta::time_sta_ui [$path slack]]}]
        set clock_pin [get_pins $register/CLK]
        set spare [worst_setup_slack -from $clock_pin]
        if {$spare eq "" || $spare - $margin < $need} continue
        set now [clock_arrival $clock_pin]
        set own [get_full_name [get_nets -of_objects $clock_pin]]
        lassign [[$block findInst $register] getLocation] rx ry
        set best ""
        set best_distance [dbu $reach]
        dict for {name entry} $leaves {
            lassign $entry arrival x y
            set later [expr {$arrival - $now}]
            if {$name eq $own || $later < $need || $later > $spare - $margin} continue
            set distance [expr {abs($x - $rx) + abs($y - $ry)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} continue
        set iterm [[$block findInst $register] findITerm CLK]
        $iterm disconnect
        $iterm connect [$block findNet $best]
        dict set touched $own 1
        dict set touched $best 1
        incr moved
    }
    puts "useful skew: $moved registers moved to a later leaf net"
    return [dict keys $touched]
}
