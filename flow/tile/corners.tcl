# ============================================================================
# corners.tcl : slow and fast corners for tile timing repair
# ============================================================================

# Setup is repaired at the slow corner and hold at both; each corner gets its
# own Liberty of the same cells.
proc open_corners {db} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $db
}

# Clock wires are estimated on their own layer once the tree exists.
proc read_tree_timing {} {
    global clock_wire_layer
    set ::clock_tree_built 1
    read_timing
    set_wire_rc -clock -layer $clock_wire_layer
}

proc report_corner_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
