# ============================================================================
# open.tcl : loading the row with its tile and SRAM views
# ============================================================================

# The SRAM's Liberty is in ns and pF, so the cells' files come first and
# set the units.
proc read_row_libraries {} {
    global sram_lib tile_slow_lib
    read_libraries
    read_liberty $sram_lib
    read_liberty $tile_slow_lib
}

proc open_row_netlist {netlist top} {
    global tech_lef cell_lefs sram_lef tile_lef
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_lef $tile_lef
    read_row_libraries
    read_verilog $netlist
    link_design $top
}

proc open_row_stage {db} {
    read_row_libraries
    read_db $db
}

# Macros by master, in index order of the generate loop that names them.
# The netlist escapes the loop's brackets.
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp $pattern [$inst getName] -> index]} {
            fail_stage "$master instance [$inst getName] does not match $pattern"
        }
        lappend found [list $index $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc tiles {} {
    macros_of xbar_tile {^g_tile\\?\[(\d+)\\?\]\.u_tile$}
}

proc srams {} {
    macros_of fakeregfile_128x64 {^g_sram\\?\[(\d+)\\?\]\.u_desc_sram\.u_macro$}
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The row's long wires run on M4 to M7, and the router put the buses on M4
# as well as M6, so estimates take M4 and M5's values. The platform's
# average of the low layers read 180 ps worse than sign-off's extraction on
# the slowest grant path, and M6 alone 70 ps better.
proc read_row_timing {} {
    global signal_rc_layers
    read_timing
    set_wire_rc -signal -layers $signal_rc_layers
}

# check_setup also warns that the tiles' tied pins (tile_id, and scan_en
# under case analysis) are constant inside their timing model. Those pins
# are tied by design, so that warning is dropped and every other line
# fails the check.
proc check_row_constraints {report} {
    check_setup -verbose > $report
    set gaps {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq "" || [string match {\[WARNING STA-3793\]*} $line]} continue
        lappend gaps $line
    }
    close $channel
    if {[llength $gaps]} {
        puts [join $gaps "\n"]
        fail_stage "check_setup found gaps in the constraints (see $report)"
    }
    puts "constraints: check_setup clean but for the tiles' tied pins"
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both. The SRAM has one
# typical view, which both corners take with the SDC's 10% derates.
proc open_row_corners {db} {
    global slow_libs fast_libs sram_lib tile_slow_lib tile_fast_lib
    define_corners slow fast
    foreach lib [concat $slow_libs [list $sram_lib $tile_slow_lib]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs [list $sram_lib $tile_fast_lib]] {
        read_liberty -corner fast $lib
    }
    read_db $db
}

proc read_row_tree_timing {} {
    global clock_wire_layers
    set ::clock_tree_built 1
    read_row_timing
    set_wire_rc -clock -layers $clock_wire_layers
}

proc report_corner_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}

# Each SRAM's clock gates stand beside its clock pins, facing the SRAM's
# logic side. Returns each gate with the tile that drives its SRAM.
proc place_sram_gates {} {
    global sram_gate_cell sram_clock_pins sram_gate_offset
    set gate_master [[ord::get_db] findMaster $sram_gate_cell]
    set tile_list [tiles]
    set gates {}
    set index 0
    foreach sram [srams] {
        set facing [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
        foreach pin $sram_clock_pins {
            set iterm [$sram findITerm $pin]
            set gate ""
            foreach gate_pin [[$iterm getNet] getITerms] {
                if {[$gate_pin isOutputSignal]} { set gate [$gate_pin getInst] }
            }
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
                fail_stage "[$sram getName]/$pin is not driven by a clock gate"
            }
            $gate swapMaster $gate_master
            lassign [$iterm getAvgXY] ok x y
            $gate setLocation [expr {$x + $facing * [dbu $sram_gate_offset] - ($facing < 0 ? [$gate_master getWidth] : 0)}] $y
            lappend gates [list $gate [lindex $tile_list [expr {$index / 2}]]]
        }
        incr index
    }
    return $gates
}
