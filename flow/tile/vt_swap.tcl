# ============================================================================
# vt_swap.tcl : SLVT twins for cells of missed paths
# ============================================================================

# Logic cells of paths under the margin (ps) go to their SLVT twin, which
# has the same footprint and pins, so no wire moves. Registers keep their
# flavour, since a faster launch eats the fast corner's hold, except those
# that launch a path to an output port or a hardened tile's pin: their
# clock to Q is most of a tile's 150 ps of an allocator half-iteration, or
# of the row's register paths into the far tiles, and the hold repair that
# follows pads the near ends. A clock gate whose enable ends the path goes
# to SLVT too, for its shorter setup: the ingress valid bits end at the
# tiles' flit gates. Returns the cells swapped.
proc swap_to_slvt {margin rounds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped {}
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
        set count 0
        foreach path $paths {
            set end_pin [$path pin]
            set to_port [get_property $end_pin is_port]
            if {!$to_port} {
                set end_inst [$block findInst [get_full_name [get_property $end_pin instance]]]
                if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
                    set to_port 1
                } elseif {$end_inst ne "NULL"
                          && [regexp {^(ICG.*_ASAP7_75t_)(R|L)$} [[$end_inst getMaster] getName] -> gate_stem]} {
                    set twin [$db findMaster ${gate_stem}SL]
                    if {$twin ne "NULL"} {
                        $end_inst swapMaster $twin
                        lappend swapped [$end_inst getName]
                        incr count
                    }
                }
            }
            foreach ref [get_property $path points] {
                set pin [get_property $ref pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set inst [$block findInst [get_full_name [get_property $pin instance]]]
                if {$inst eq "NULL"} continue
                set name [[$inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
                if {[regexp {^ICG} $name] || ([regexp {^(SDF|DFF)} $name] && !$to_port)} continue
                set twin [$db findMaster ${stem}SL]
                if {$twin eq "NULL"} continue
                $inst swapMaster $twin
                lappend swapped [$inst getName]
                incr count
            }
        }
        puts [format "slvt swap round %d: %d paths under %.1f ps, %d cells swapped, setup WNS %.1f ps" \
            $round [llength $paths] $margin $count [worst_slack -max]]
        if {$count == 0} break
    }
    return $swapped
}
