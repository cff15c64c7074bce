# ============================================================================
# cones.tcl : new register cones taken into the routed row
# ============================================================================

# Cells that end a cone and are never swept: registers, latches, clock gates,
# macros and cells kept by name.
proc eco_kept {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return 1
    }
    foreach pattern {*DFF* SDF* ICG* DHL* DLL*} {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# The database net behind a cone leaf: an instance's pin or a port
proc eco_leaf_net {kind ref} {
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set bterm [$block findBTerm $ref]
        if {$bterm eq "NULL"} {
            fail_stage "cone leaf port $ref is not in the database"
        }
        return [$bterm getNet]
    }
    set slash [string last / $ref]
    set name [string range $ref 0 [expr {$slash - 1}]]
    set pin  [string range $ref [expr {$slash + 1}] end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail_stage "cone leaf $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail_stage "cone leaf $ref has no net in the database"
    }
    return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# Take the cones
# ----------------------------------------------------------------------------
# Creates the cells and inner nets, joins the leaves, moves each register's
# D pin to its new cone, and returns the nets that lost the D pins.
proc eco_take_cones {cells nets roots} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    global eco_net_of
    array unset eco_net_of

    foreach entry $nets {
        lassign $entry name origin
        if {[$block findNet $name] ne "NULL"} {
            fail_stage "net $name is already in the database"
        }
        set eco_net_of($name) [odb::dbNet_create $block $name]
    }

    foreach entry $cells {
        lassign $entry name master_name origin pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail_stage "no master $master_name for $name"
        }
        if {[$block findInst $name] ne "NULL"} {
            fail_stage "cell $name is already in the database"
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach pin_entry $pins {
            lassign $pin_entry pin kind ref
            set net [expr {$kind eq "net" ? $eco_net_of($ref) : [eco_leaf_net $kind $ref]}]
            [$inst findITerm $pin] connect $net
        }
    }

    set old_nets {}
    foreach entry $roots {
        lassign $entry register kind ref
        set inst [$block findInst $register]
        if {$inst eq "NULL"} {
            fail_stage "register $register is not in the database"
        }
        set d_pin [$inst findITerm D]
        set old_net [$d_pin getNet]
        set new_net [expr {$kind eq "net" ? $eco_net_of($ref) : [eco_leaf_net $kind $ref]}]
        $d_pin disconnect
        $d_pin connect $new_net
        if {$old_net ne "NULL"} {
            lappend old_nets $old_net
        }
    }
    return $old_nets
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Removes the gates that drive nothing any more, back from the given nets,
# and returns the names of the removed cells and of the nets that lost pins.
proc eco_sweep {nets} {
    set removed {}
    set touched {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[catch {$net getName}]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            lappend touched [$net getName]
            continue
        }
        if {$driver eq "" || [eco_kept $driver]} {
            lappend touched [$net getName]
            continue
        }

        # A gate with more outputs goes only when all of them are unloaded.
        set dead 1
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm isSpecial] || [$other isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                foreach load [$other getITerms] {
                    if {[$load isInputSignal]} { set dead 0 }
                }
                if {[llength [$other getBTerms]]} { set dead 0 }
            } else {
                lappend inputs $other
            }
        }
        if {!$dead} continue

        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                odb::dbNet_destroy $output
            }
        }
        lappend nets {*}$inputs
    }
    return [list $removed [lsort -unique $touched]]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the pins it connects to, where
# cells of the start database give fixed places and new cells their current
# estimates. The detailed placer then takes each to a free site.
proc eco_spread {names} {
    set block [ord::get_db_block]
    set insts [lmap name $names { $block findInst $name }]
    array set place {}
    foreach inst $insts {
        set new([$inst getName]) 1
    }

    # Fixed places of the start cells joined to each new cell
    foreach inst $insts {
        set anchors {}
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[info exists new([$other_inst getName])]} {
                    lappend neighbours [$other_inst getName]
                } else {
                    lassign [$other_inst getLocation] x y
                    lappend anchors [list $x $y]
                }
            }
        }
        set anchor_of([$inst getName]) $anchors
        set neighbours_of([$inst getName]) [lsort -unique $neighbours]
    }

    # All start at the mean of every anchor, then settle between their own
    # anchors and neighbours.
    set all {}
    foreach inst $insts {
        lappend all {*}$anchor_of([$inst getName])
    }
    if {![llength $all]} {
        fail_stage "the new cells connect to no placed cell"
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $all { lindex $point 0 }]] / [llength $all]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $all { lindex $point 1 }]] / [llength $all]}]
    foreach inst $insts {
        set place([$inst getName]) [list $mean_x $mean_y]
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $insts {
            set name [$inst getName]
            set points $anchor_of($name)
            foreach neighbour $neighbours_of($name) {
                lappend points $place($neighbour)
            }
            if {![llength $points]} continue
            set place($name) [list \
                [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        }
    }
    foreach inst $insts {
        lassign $place([$inst getName]) x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------
# Where a leaf's net was buffered in the start row, every net of its tree
# of plain buffers carries the same value. A new cell reads the one whose
# driver stands nearest, so that a far net such as the reset's root gains no
# load and keeps its wires. Hold buffers are passed over, as their delay is
# meant for one path.
proc eco_buffer_family {net} {
    set family [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match hold* [$inst getName]]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend family [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $family
}

proc eco_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

proc eco_rebind_leaves {names} {
    set block [ord::get_db_block]
    set moved 0
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco* [$net getName]]} continue
            set best $net
            set best_distance ""
            foreach candidate [eco_buffer_family $net] {
                set place [eco_driver_place $candidate]
                if {$place eq ""} continue
                set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
        }
    }
    return $moved
}

