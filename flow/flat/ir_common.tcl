# ============================================================================
# ir_common.tcl : loads and drop analysis shared by both levels
# ============================================================================

source flow/flat/common.tcl

proc plain {name} {
    string map {\\ {}} $name
}

proc is_load {master} {
    expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] && ![$master isBlock]}
}

# ----------------------------------------------------------------------------
# Load shape
# ----------------------------------------------------------------------------
# Each cell draws its level's power in proportion to the timer's estimate
# at the default switching activity, so the shape follows the clock tree
# and the busy logic while the total comes from the full-load figures.
proc power_weights {} {
    with_output_to_variable text { report_power -instances [get_cells *] -digits 6 }
    set weights {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line \
                -> internal switching leakage total name]} {
            dict set weights [plain $name] $total
        }
    }
    if {![dict size $weights]} {
        fail_stage "report_power gave no instance powers"
    }
    return $weights
}

# Spreads total_w over the level's cells and gives fill and taps nothing
proc spread_power {weights total_w} {
    set loads {}
    set sum 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {![is_load $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0
            continue
        }
        set name [plain [$inst getName]]
        if {![dict exists $weights $name]} {
            fail_stage "no power estimate for $name"
        }
        set weight [dict get $weights $name]
        lappend loads [$inst getName] $weight
        set sum [expr {$sum + $weight}]
    }
    if {$sum <= 0} {
        fail_stage "the cells' power estimates add up to nothing"
    }
    set ::spread {}
    foreach {name weight} $loads {
        set power [expr {$total_w * $weight / $sum}]
        set_pdnsim_inst_power -inst $name -power $power
        dict set ::spread $name $power
    }
    return [expr {[llength $loads] / 2}]
}

# Writes each instance's power, for the analysis of the merged row
proc write_powers {path powers} {
    set channel [open $path w]
    dict for {name power} $powers {
        puts $channel [list $name $power]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
# Runs the analysis of one net and returns the figures of its report.
proc analyze_net {net vsrc csv} {
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $vsrc -voltage_file $csv
    }
    puts -nonewline $text
    set figures {}
    foreach {key pattern} {
        total_w   {Total power\s*:\s*([-0-9.eE+]+)}
        supply_v  {Supply voltage\s*:\s*([-0-9.eE+]+)}
        worst_v   {Worstcase voltage\s*:\s*([-0-9.eE+]+)}
        drop_v    {Worstcase IR drop\s*:\s*([-0-9.eE+]+)}
    } {
        if {![regexp $pattern $text -> value]} {
            fail_stage "the drop report of $net has no '[lindex [split $pattern \\] 0]'"
        }
        dict set figures $key $value
    }
    if {![file isfile $csv]} {
        fail_stage "the analysis of $net wrote no $csv"
    }
    return $figures
}

proc write_figures {path entries} {
    set channel [open $path.new w]
    foreach {key value} $entries {
        puts $channel [format "%-18s %s" $key $value]
    }
    puts $channel "end"
    close $channel
    file rename -force $path.new $path
}
