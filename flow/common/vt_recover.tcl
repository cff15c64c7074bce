# ============================================================================
# vt_recover.tcl : RVT twins for LVT and SLVT cells with slack
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and twins
# ----------------------------------------------------------------------------
proc vt_flavour {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        return $flavour
    }
    return other
}

# Pin shapes of a master by terminal, to compare twins
proc vt_pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}

# The RVT twin of a master, or NULL where there is none with the same
# outline and pin shapes. A twin that differs would leave wires short of
# its pins, so it is refused.
proc vt_twin {master} {
    global vt_twins
    set name [$master getName]
    if {[info exists vt_twins($name)]} {
        return $vt_twins($name)
    }
    set vt_twins($name) NULL
    if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
        set twin [[ord::get_db] findMaster ${stem}R]
        if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]
            && [vt_pin_shapes $twin] eq [vt_pin_shapes $master]} {
            set vt_twins($name) $twin
        }
    }
    return $vt_twins($name)
}

# Signal pins of an instance in the timer, by direction
proc vt_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc vt_finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Worst setup and hold slack (ps) of the paths through an instance, over
# every corner
proc vt_cell_slack {pins} {
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[vt_finite $slack]} { set setup [expr {min($setup, $slack)}] }
        set slack [get_property $pin slack_min]
        if {[vt_finite $slack]} { set hold [expr {min($hold, $slack)}] }
    }
    list $setup $hold
}

proc vt_leakage {inst scene} {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        return 0.0
    }
    lindex [sta::instance_power $sta_inst $scene] 2
}

# Leakage (uW) at a corner by flavour, and the timer's total
proc vt_flavour_leakage {corner} {
    set scene [sta::find_scene $corner]
    set sums [dict create R 0.0 L 0.0 SL 0.0 other 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set flavour [vt_flavour [[$inst getMaster] getName]]
        dict set sums $flavour [expr {[dict get $sums $flavour] + 1e6 * [vt_leakage $inst $scene]}]
    }
    return $sums
}

proc vt_corner_slack {corners} {
    set slacks {}
    foreach corner $corners {
        dict set slacks $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    return $slacks
}

# ----------------------------------------------------------------------------
# Revert on failing paths
# ----------------------------------------------------------------------------
# Batch cells on a path with their stage delay, largest delay per leakage
# saved first
proc vt_path_cells {path batch} {
    set cells {}
    set previous ""
    foreach ref [get_property $path points] {
        set pin [get_property $ref pin]
        set arrival [get_property $ref arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set name [get_full_name [get_property $pin instance]]
            if {[dict exists $batch $name] && $previous ne ""} {
                set leakage [lindex [dict get $batch $name] 1]
                lappend cells [list $name [expr {$arrival - $previous}] [expr {($arrival - $previous) / max($leakage, 1e-12)}]]
            }
        }
        set previous $arrival
    }
    lsort -real -decreasing -index 2 $cells
}

# Batch cells beside a path: those that load its nets, which slow their
# drivers, and those that drive other inputs of its cells, whose slew the
# timer merges into the path's
proc vt_side_cells {path batch} {
    set block [ord::get_db_block]
    set names {}
    foreach ref [get_property $path points] {
        set pin [get_property $ref pin]
        if {[get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[dict exists $batch $name]} {
                    dict set names $name 1
                }
            }
        }
    }
    dict keys $names
}

# Worst slew (ps, every corner) at output pins and at the input pins that
# their nets drive
proc vt_load_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[vt_finite $slew]} { set worst [expr {max($worst, $slew)}] }
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set slew [get_property $load slew_max]
                if {[vt_finite $slew]} { set worst [expr {max($worst, $slew)}] }
            }
        }
    }
    return $worst
}

proc vt_revert {name batch_var} {
    upvar $batch_var batch
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [lindex [dict get $batch $name] 0]
    dict unset batch $name
}

# Paths under a margin by endpoint, at every corner
proc vt_failing_paths {delay margin} {
    find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1
}

# Reverts cells of the batch on each path, largest delay per leakage first,
# until their stage delays make up the deficit. An RVT stage is about a
# quarter slower than its LVT twin, so each revert is credited with a fifth
# of its stage delay. Cells that an earlier path took back count for the
# later ones as well.
proc vt_revert_paths {paths batch_var} {
    upvar $batch_var batch
    set reverted {}
    foreach entry $paths {
        lassign $entry deficit cells
        set credit 0.0
        foreach cell $cells {
            lassign $cell name delay
            if {![dict exists $batch $name]} {
                set credit [expr {$credit + 0.2 * $delay}]
            }
        }
        foreach cell $cells {
            if {$credit >= $deficit} break
            lassign $cell name delay
            if {![dict exists $batch $name]} continue
            vt_revert $name batch
            lappend reverted $name
            set credit [expr {$credit + 0.2 * $delay}]
        }
    }
    return $reverted
}

# Cells of the batch go back to their own flavour until every check holds:
# each batch cell keeps the setup margin and the hold margin (or its hold
# before the batch, where that was lower already), no endpoint under a
# margin ends worse than before the batch, and no port of a block loses
# more than the top leaves it. Paths are all found before any revert, so
# that the timer updates once a round. Returns the reverted names.
proc vt_check_batch {batch_var options before_setup before_hold port_floors} {
    upvar $batch_var batch
    set setup_margin [dict get $options -setup_margin]
    set hold_margin [dict get $options -hold_margin]
    set reverted {}
    for {set round 0} {$round < 12} {incr round} {
        set count 0

        # Setup through batch cells
        set failing {}
        dict for {name entry} $batch {
            lassign [vt_cell_slack [lindex $entry 2]] setup hold
            if {$setup < $setup_margin} {
                lappend failing [list $name $setup]
            }
        }
        set seen {}
        set paths {}
        foreach entry [lsort -real -index 1 $failing] {
            set name [lindex $entry 0]
            if {[dict exists $seen $name]} continue
            set pin [lindex [dict get $batch $name] 2 0]
            set path [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0]
            if {$path eq ""} continue
            set cells [vt_path_cells $path $batch]
            foreach cell $cells {
                dict set seen [lindex $cell 0] 1
            }
            lappend paths [list [expr {$setup_margin - [get_property $path slack]}] $cells]
        }

        # Block ports, every endpoint under the floor
        set beside {}
        foreach path [vt_port_paths $port_floors] {
            lassign $path path deficit
            set cells [vt_path_cells $path $batch]
            if {[llength $cells]} {
                lappend paths [list $deficit $cells]
            } else {
                lappend beside {*}[vt_side_cells $path $batch]
            }
        }
        set undone [vt_revert_paths $paths batch]
        foreach name $beside {
            if {[dict exists $batch $name]} {
                vt_revert $name batch
                lappend undone $name
            }
        }
        lappend reverted {*}$undone
        incr count [llength $undone]

        # Hold through batch cells
        set failing {}
        dict for {name entry} $batch {
            lassign $entry master leakage pins hold_before
            lassign [vt_cell_slack $pins] setup hold
            if {$hold < $hold_margin && $hold < $hold_before - 0.02} {
                lappend failing $name
            }
        }
        foreach name $failing {
            vt_revert $name batch
            lappend reverted $name
            incr count
        }

        # Slew at the outputs of batch cells and at their loads, where
        # -max_slew (ps) is set. A slower twin driving a long wire can pass
        # the kit's slew limit without losing setup slack.
        set max_slew [dict get $options -max_slew]
        if {$max_slew > 0} {
            set failing {}
            dict for {name entry} $batch {
                if {[vt_load_slew [lindex $entry 2]] > $max_slew} {
                    lappend failing $name
                }
            }
            foreach name $failing {
                vt_revert $name batch
                lappend reverted $name
                incr count
            }
        }

        # Endpoints under a margin that lost slack. The timer leaves clock
        # gating checks out of pin slack, so the check of the batch cells
        # above misses those.
        set paths {}
        set beside {}
        foreach {delay margin before} [list max $setup_margin $before_setup min $hold_margin $before_hold] {
            foreach path [vt_failing_paths $delay $margin] {
                set end [get_full_name [$path pin]]
                set slack [get_property $path slack]
                set cells [vt_path_cells $path $batch]
                if {[dict exists $before $end]} {
                    if {$slack >= [dict get $before $end] - 0.02} continue
                    set deficit [expr {[dict get $before $end] - $slack}]
                } elseif {$slack >= $margin} {
                    continue
                } else {
                    set deficit [expr {$margin - $slack}]
                }
                if {$delay eq "max" && [llength $cells]} {
                    lappend paths [list $deficit $cells]
                } elseif {[llength $cells]} {
                    lappend beside {*}[lmap cell $cells { lindex $cell 0 }]
                } else {
                    lappend beside {*}[vt_side_cells $path $batch]
                }
            }
        }
        set undone [vt_revert_paths $paths batch]
        foreach name $beside {
            if {[dict exists $batch $name]} {
                vt_revert $name batch
                lappend undone $name
            }
        }
        lappend reverted {*}$undone
        incr count [llength $undone]
        if {$count == 0} {
            return $reverted
        }
    }

    # Whatever still fails after the last round goes back whole, with the
    # batch cells beside failing port paths.
    for {set round 0} {$round < 8} {incr round} {
        set names {}
        foreach path [vt_port_paths $port_floors] {
            set path [lindex $path 0]
            lappend names {*}[lmap cell [vt_path_cells $path $batch] { lindex $cell 0 }] {*}[vt_side_cells $path $batch]
        }
        set count 0
        foreach name $names {
            if {[dict exists $batch $name]} {
                vt_revert $name batch
                lappend reverted $name
                incr count
            }
        }
        if {$count == 0} break
    }
    dict for {name entry} $batch {
        lassign [vt_cell_slack [lindex $entry 2]] setup hold
        if {$setup < $setup_margin || ($hold < $hold_margin && $hold < [lindex $entry 3] - 0.02)} {
            vt_revert $name batch
            lappend reverted $name
        }
    }
    return $reverted
}

# Paths from or to block ports under their floors, with the deficit
proc vt_port_paths {port_floors} {
    set found {}
    dict for {name entry} $port_floors {
        lassign $entry port direction floor
        set slack [get_property $port slack_max]
        if {![vt_finite $slack] || $slack >= $floor - 0.02} continue
        foreach path [find_timing_paths -path_delay max -$direction $port -slack_max [expr {$floor - 0.02}] \
                          -group_path_count 1000 -endpoint_path_count 1] {
            lappend found [list $path [expr {$floor - [get_property $path slack]}]]
        }
    }
    return $found
}

proc vt_endpoint_slacks {delay margin} {
    set slacks {}
    foreach path [vt_failing_paths $delay $margin] {
        dict set slacks [get_full_name [$path pin]] [get_property $path slack]
    }
    return $slacks
}

# Logic cells between the given ports and the registers, macros and clock
# network, traced through the nets
proc vt_port_logic {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set forward [expr {[get_property $port direction] eq "input"}]
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
                dict set found [$inst getName] 1
                foreach next [$inst getITerms] {
                    if {[$next getNet] eq "NULL" || [[$next getNet] isSpecial]} continue
                    if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Swapped cells as a batch, with their own flavour to revert to
proc vt_swapped_batch {swapped} {
    set block [ord::get_db_block]
    set batch {}
    dict for {name original} $swapped {
        set inst [$block findInst $name]
        dict set batch $name [list [[ord::get_db] findMaster $original] 0.0 [vt_pins $inst output] -1e9]
    }
    return $batch
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------
# Room (ps) that a top leaves on each pin of a block instance, the least
# over the instances: the worst setup slack at the pin less the top's
# margin. A block's port paths may spend no more than that.
proc vt_write_pin_room {instances margin file} {
    set room {}
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getMTerm] getName]
            set pin [sta::find_pin [$inst getName]/$name]
            if {$pin eq "NULL" || $pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {![vt_finite $slack]} continue
            set value [expr {max(0.0, $slack - $margin)}]
            if {![dict exists $room $name] || $value < [dict get $room $name]} {
                dict set room $name $value
            }
        }
    }
    set channel [open $file w]
    foreach name [lsort -dictionary [dict keys $room]] {
        puts $channel [format "%s %.2f" $name [dict get $room $name]]
    }
    close $channel
    puts "recover: room of [dict size $room] block pins written to $file"
}

proc vt_read_pin_room {file} {
    set room {}
    if {$file eq "" || ![file exists $file]} {
        return $room
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            close $channel
            fail_stage "unreadable line in $file: $line"
        }
        dict set room [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $room
}

# LVT and SLVT logic cells go to their RVT twins in place, in batches by
# the worst setup slack through them, largest first. Every batch is timed
# once and then checked path by path. Clock network cells keep their
# flavour, since it sets insertion delay and skew, and so do registers and
# clock gates, whose clock pin loads the tree. Margins are in ps at the
# slow (setup) and fast (hold) corners. A block (-block 1) keeps the slack
# of each port but for the room that its top leaves there (-port_room, a
# dict by port name), so a port without room keeps its paths as they are.
# Returns the names swapped.
proc vt_recover {args} {
    set options [dict merge {
        -setup_margin 10 -hold_margin 8.5 -floors {400 200 100 60 40 25 15} -slices 8
        -block 0 -port_room {} -model_error 25 -corners {slow fast} -flow_spef {} -signoff_spef {} -report ""
        -max_slew 0
    } $args]
    set setup_margin [dict get $options -setup_margin]
    set hold_margin [dict get $options -hold_margin]
    set block [ord::get_db_block]
    set started [clock seconds]
    set slow_scene [sta::find_scene slow]
    set leakage_before [vt_flavour_leakage slow]
    set slack_before [vt_corner_slack [dict get $options -corners]]
    set start_setup [vt_endpoint_slacks max $setup_margin]
    set start_hold [vt_endpoint_slacks min $hold_margin]

    # Port floors of a block. The top times the block through a timing
    # model made on the flow's own extraction and without port drivers,
    # which read port paths up to model_error apart from the block's
    # sign-off parasitics, and whose worst path from a port may therefore
    # be another one. A port with less room than that keeps its logic as it
    # is, and the others may spend their room less the model error.
    set port_floors {}
    set closed {}
    if {[dict get $options -block]} {
        set port_room [dict get $options -port_room]
        set model_error [dict get $options -model_error]
        foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
            foreach port $ports {
                set slack [get_property $port slack_max]
                if {![vt_finite $slack]} continue
                set name [get_full_name $port]
                set room 0.0
                if {[dict exists $port_room $name]} {
                    set room [dict get $port_room $name]
                }
                if {$room <= $model_error} {
                    lappend closed $port
                    set spend 0.0
                } else {
                    set spend [expr {$room - $model_error}]
                }
                dict set port_floors $name [list $port $direction [expr {max(min($slack, $setup_margin), $slack - $spend)}]]
            }
        }
        set port_cells [vt_port_logic $closed]
        puts [format "recover: %d ports, %d with room from the top, %d kept with %d cells of their logic" \
            [dict size $port_floors] [llength [lmap name [dict keys $port_floors] { if {![dict exists $port_room $name]} continue; set name }]] \
            [llength $closed] [dict size $port_cells]]
    }

    # Candidates
    set candidates {}
    set skipped [dict create clock 0 register 0 dont_touch 0 twin 0 port 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[vt_flavour $name] ni {L SL} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
            dict incr skipped register
            continue
        }
        if {[$inst isDoNotTouch]} {
            dict incr skipped dont_touch
            continue
        }
        if {[dict get $options -block] && [dict exists $port_cells [$inst getName]]} {
            dict incr skipped port
            continue
        }
        if {[vt_twin $master] eq "NULL"} {
            dict incr skipped twin
            continue
        }
        set outputs [vt_pins $inst output]
        set clocked 0
        foreach pin [concat $outputs [vt_pins $inst input]] {
            if {[sta::is_clock $pin]} { set clocked 1 }
        }
        if {$clocked} {
            dict incr skipped clock
            continue
        }
        if {![llength $outputs]} continue
        lappend candidates [list [$inst getName] $outputs [vt_leakage $inst $slow_scene]]
    }

    # Batches by slack. The cells of a floor go in slices, most leakage
    # first, so that paths with many cells spend their slack on the leakiest
    # ones, and a cell whose slack the slices before took waits for a lower
    # floor.
    set swapped {}
    set rejected {}
    set swapped_from [dict create L 0 SL 0]
    foreach floor [concat [dict get $options -floors] [list $setup_margin]] {
        set floor [expr {max($floor, $setup_margin)}]
        set picks {}
        foreach candidate $candidates {
            lassign $candidate name pins leakage
            if {[dict exists $swapped $name] || [dict exists $rejected $name]} continue
            lassign [vt_cell_slack $pins] setup hold
            if {$setup < $floor} continue
            lappend picks [list $name $pins $leakage]
        }
        set picks [lsort -real -decreasing -index 2 $picks]
        set size [expr {max(1, int(ceil([llength $picks] / double([dict get $options -slices]))))}]
        set kept 0
        set tried 0
        set reverted_count 0
        for {set first 0} {$first < [llength $picks]} {incr first $size} {
            set before_setup [vt_endpoint_slacks max $setup_margin]
            set before_hold [vt_endpoint_slacks min $hold_margin]
            set batch {}
            foreach pick [lrange $picks $first [expr {$first + $size - 1}]] {
                lassign $pick name pins leakage
                lassign [vt_cell_slack $pins] setup hold
                if {$setup < $floor} continue
                dict set batch $name [list {} $leakage $pins $hold]
            }
            dict for {name entry} $batch {
                set inst [$block findInst $name]
                set master [$inst getMaster]
                $inst swapMaster [vt_twin $master]
                dict set batch $name [lreplace $entry 0 0 $master]
            }
            incr tried [dict size $batch]
            set reverted [vt_check_batch batch $options $before_setup $before_hold $port_floors]
            incr reverted_count [llength $reverted]
            foreach name $reverted {
                dict set rejected $name 1
            }
            dict for {name entry} $batch {
                dict set swapped $name [[lindex $entry 0] getName]
                dict incr swapped_from [vt_flavour [[lindex $entry 0] getName]]
                incr kept
            }
        }
        puts [format "recover: slack %6.1f ps and over, %d tried, %d swapped, %d reverted; setup WNS %.1f ps, hold WNS %.1f ps" \
            $floor $tried $kept $reverted_count [worst_slack -max] [worst_slack -min]]
    }

    # The flow's own extraction reads some paths slower than sign-off's,
    # and the top's flat timing takes the block's wires from it, so every
    # swap is checked on it as well (-flow_spef, corner and file pairs),
    # before sign-off's parasitics (-signoff_spef) are read back.
    set rechecked 0
    if {[llength [dict get $options -flow_spef]]} {
        foreach {corner file} [dict get $options -flow_spef] {
            read_spef -corner $corner $file
        }
        set batch [vt_swapped_batch $swapped]
        set reverted [vt_check_batch batch $options {} {} {}]
        foreach {corner file} [dict get $options -signoff_spef] {
            read_spef -corner $corner $file
        }

        # A revert loads its driver more, so the checks on sign-off's
        # parasitics are made once more against the start.
        set batch [vt_swapped_batch $swapped]
        foreach name $reverted {
            dict unset batch $name
        }
        lappend reverted {*}[vt_check_batch batch $options $start_setup $start_hold $port_floors]
        set rechecked [llength $reverted]
        foreach name $reverted {
            dict incr swapped_from [vt_flavour [dict get $swapped $name]] -1
            dict unset swapped $name
        }
        puts [format "recover: %d swaps taken back on the flow's extraction" $rechecked]
    }

    # Report
    set leakage_after [vt_flavour_leakage slow]
    set slack_after [vt_corner_slack [dict get $options -corners]]
    set lines {}
    lappend lines [format "cells swapped to RVT: %d from LVT, %d from SLVT, of %d candidates (%d taken back on the flow's extraction)" \
        [dict get $swapped_from L] [dict get $swapped_from SL] [llength $candidates] $rechecked]
    lappend lines [format "kept: %d clock network, %d registers and clock gates, %d on ports without room, %d dont_touch, %d without twin" \
        [dict get $skipped clock] [dict get $skipped register] [dict get $skipped port] \
        [dict get $skipped dont_touch] [dict get $skipped twin]]
    lappend lines "" [format "%-22s %12s %12s" "leakage at slow (uW)" before after]
    foreach flavour {R L SL other} {
        lappend lines [format "%-22s %12.3f %12.3f" $flavour [dict get $leakage_before $flavour] [dict get $leakage_after $flavour]]
    }
    set total_before [tcl::mathop::+ {*}[dict values $leakage_before]]
    set total_after [tcl::mathop::+ {*}[dict values $leakage_after]]
    lappend lines [format "%-22s %12.3f %12.3f" total $total_before $total_after]
    lappend lines "" [format "%-22s %12s %12s" "worst slack (ps)" before after]
    foreach corner [dict get $options -corners] {
        foreach check {setup hold} index {0 1} {
            lappend lines [format "%-22s %12.1f %12.1f" "$check $corner" \
                [lindex [dict get $slack_before $corner] $index] [lindex [dict get $slack_after $corner] $index]]
        }
    }
    if {[dict get $options -block]} {
        set short {}
        dict for {name entry} $port_floors {
            lassign $entry port direction floor
            set slack [get_property $port slack_max]
            if {[vt_finite $slack] && $slack < $floor - 0.02} {
                lappend short [format "%s %.2f ps" $name [expr {$floor - $slack}]]
            }
        }
        lappend lines "" [format "ports under their floor: %d of %d %s" [llength $short] [dict size $port_floors] [join $short ", "]]
    }
    lappend lines "" "run time [expr {[clock seconds] - $started}] s"
    if {[dict get $options -report] ne ""} {
        set channel [open [dict get $options -report] w]
        puts $channel [join $lines \n]
        foreach name [lsort [dict keys $swapped]] {
            puts $channel "swapped $name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
        }
        close $channel
    }
    foreach line $lines {
        if {$line ne ""} { puts "recover: $line" }
    }
    dict keys $swapped
}
