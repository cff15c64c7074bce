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
