# ============================================================================
# paths.tcl : setup paths sorted into classes and taken apart
# ============================================================================

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc instance_of {name} {
    set slash [string last / $name]
    expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}
}

proc vt_of {cell} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
        return $vt
    }
    return macro
}

# Worst setup path of every endpoint, each given to the class that
# classify_path returns for its start and end.
proc sort_endpoints {classes} {
    global class_ends
    foreach class $classes {
        set class_ends($class) {}
    }
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set count 0
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set start [get_full_name [$end startpoint]]
        set pin [get_full_name [$end pin]]
        set class [classify_path $start $pin]
        if {![info exists class_ends($class)]} {
            fail_stage "path $start -> $pin fell into unknown class '$class'"
        }
        lappend class_ends($class) [list [$end slack] $end]
        incr count
    }
    return $count
}

# Worst path from a group of ports to every endpoint that it reaches. These
# classes overlap those of sort_endpoints.
proc add_start_class {class ports} {
    global class_ends
    set class_ends($class) {}
    foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        lappend class_ends($class) [list [$end slack] $end]
    }
}

# Rising arrival at the clock pin that launches a path, from the report,
# since the path's own points begin at the register's output.
proc launch_clock_arrival {end} {
    set start [get_full_name [$end startpoint]]
    set previous ""
    foreach line [split [report_worst $end] "\n"] {
        if {![regexp {([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} continue
        if {$pin eq $start} {
            return $previous
        }
        set previous $time
    }
    fail_stage "no launching clock pin before $start in the report"
}

# Slack, depth, cell and wire delay, Vt mix and clock insertion of a path.
# Delays are the late, derated ones that the slack counts.
proc path_figures {end} {
    set points [$end points]
    set levels 0
    set cell 0.0
    set wire 0.0
    set vts {R 0 L 0 SL 0 macro 0}
    set first [lindex $points 0]
    set previous [$first arrival]

    # A register's clock to output arc counts as cell delay, not as a level.
    if {[[$first pin] is_top_level_port]} {
        set launch "port [ps [$first arrival]]"
    } else {
        set clock_arrival [expr {[launch_clock_arrival $end] * 1e-12}]
        set cell [expr {[$first arrival] - $clock_arrival}]
        set launch [ps $clock_arrival]
    }
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set delay [expr {[$point arrival] - $previous}]
        set previous [$point arrival]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            set wire [expr {$wire + $delay}]
            continue
        }
        set cell [expr {$cell + $delay}]
        incr levels
        dict incr vts [vt_of [get_property [$pin instance] ref_name]]
    }

    set capture [ps [$end target_clk_delay]]
    if {[$end is_output_delay]} {
        set capture "port $capture"
    }
    list slack [ps [$end slack]] levels $levels cell [ps $cell] wire [ps $wire] \
        vt [format "%d/%d/%d" [dict get $vts R] [dict get $vts L] [dict get $vts SL]] \
        launch $launch capture $capture
}

# One line of the class table, and the class's worst path in full.
proc report_classes {classes table paths} {
    global class_ends
    set channel [open $table w]
    puts $channel [format "%-30s %8s %7s %7s %7s %7s %10s %12s %12s  %s" \
        class slack failing levels cell wire R/L/SL launch capture "start -> end"]
    foreach class $classes {
        set ends [lsort -real -index 0 $class_ends($class)]
        set failing 0
        foreach entry $ends {
            if {[lindex $entry 0] < 0} { incr failing }
        }
        if {![llength $ends]} {
            puts $channel [format "%-30s %8s" $class none]
            continue
        }
        set worst [lindex $ends 0 1]
        set figures [path_figures $worst]
        puts $channel [format "%-30s %8s %7d %7s %7s %7s %10s %12s %12s  %s -> %s" $class \
            [dict get $figures slack] $failing [dict get $figures levels] [dict get $figures cell] \
            [dict get $figures wire] [dict get $figures vt] [dict get $figures launch] \
            [dict get $figures capture] [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
        puts $paths "# $class: [llength $ends] endpoints, $failing failing"
        puts $paths [report_worst $worst]
    }
    close $channel
}

proc report_worst {end} {
    with_output_to_variable text {
        report_checks -path_delay max -from [$end startpoint] -to [$end pin] \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    return $text
}
