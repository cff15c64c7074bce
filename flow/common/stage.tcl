# ============================================================================
# stage.tcl : loading, saving and checks shared by the stages
# ============================================================================

proc read_libraries {} {
    global slow_libs
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc open_netlist {netlist top} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $top
}

proc open_stage {db} {
    read_libraries
    read_db $db
}

# Constraints, wire values and layers for a stage that times or routes
proc read_timing {} {
    global sdc_file setrc_tcl min_route_layer max_route_layer min_clock_layer dont_use_cells
    # A constraint whose objects are missing only warns: here it ends the stage.
    with_output_to_variable sdc_messages { read_sdc $sdc_file }
    puts -nonewline $sdc_messages
    set unmatched [regexp -all -line {^\[WARNING STA-0(36[3-9]|471)\].*$} $sdc_messages]
    if {$unmatched} {
        fail_stage "constraints in $sdc_file match nothing ($unmatched warnings)"
    }
    source $setrc_tcl
    set_routing_layers -signal $min_route_layer-$max_route_layer \
        -clock $min_clock_layer-$max_route_layer
    set_dont_use $dont_use_cells
}

# Options of hold repair that the layout tool's hook adds
proc hold_repair_options {} {
    set hold_repair_options {}
    if {[info exists ::env(PNR_HOLD_HOOK)] && $::env(PNR_HOLD_HOOK) ne ""} {
        source $::env(PNR_HOLD_HOOK)
    }
    return $hold_repair_options
}

proc save_stage {db} {
    write_db $db
    puts "saved $db"
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Area of the standard cells in um2, taps included
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    expr {[microns [$core dx]] * [microns [$core dy]]}
}

# ----------------------------------------------------------------------------
# Checks that end a stage with an error
# ----------------------------------------------------------------------------
proc fail_stage {message} {
    puts "FAIL: $message"
    error $message
}

# Every supply pin of every instance on a net, and each supply net whole
proc check_supplies {nets} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail_stage "$open supply pins are unconnected"
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            fail_stage "supply net $net is broken: $message"
        }
    }
    puts "supplies: every supply pin connected, grid of $nets whole"
}

# Macros inside the core, on the manufacturing grid, placed and apart
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$inst getOrient] ni $orientations} {
            puts "macro $name has orientation [$inst getOrient], not one of $orientations"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "macros $name and $other_name overlap"
                incr faults
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} {
        fail_stage "$faults macro faults"
    }
    puts "macros: [llength $boxes] legal"
}

# No unconstrained endpoint, no port without a delay, no unclocked register
proc check_constraints {report} {
    check_setup -verbose > $report
    set text [read [set channel [open $report]]]
    close $channel
    if {[string trim $text] ne ""} {
        puts $text
        fail_stage "check_setup found gaps in the constraints (see $report)"
    }
    puts "constraints: check_setup clean"
}
