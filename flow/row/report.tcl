# ============================================================================
# report.tcl : placed timing, allocator paths and area of the row
# ============================================================================
# Sourced by a stage that has loaded and timed the design.

proc worst_of {paths} {
    if {![llength $paths]} {
        return [list "" ""]
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]] 0 1]
    list [format %.1f [sta::time_sta_ui [$worst slack]]] [get_full_name [$worst pin]]
}

proc worst_path {args} {
    worst_of [find_timing_paths {*}$args -path_delay max -group_path_count 1]
}

# ----------------------------------------------------------------------------
# Allocator paths between the end tiles
# ----------------------------------------------------------------------------
# Each runs from a tile's output arc over the row's wire into the other
# tile's input setup, both ways.
set tile_cells [lmap tile [tiles] { get_cells [string map {\\ {}} [$tile getName]] }]
set west_tile [lindex $tile_cells 0]
set east_tile [lindex $tile_cells end]

proc tile_pins {cell pattern} {
    get_pins -of_objects $cell -filter "name =~ $pattern"
}

set paths $report_dir/placed_paths.rpt
set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 5 -fields $fields -digits 1 > $paths

set alloc_summary {}
foreach {label outputs inputs} {
    request {req_out*}              {req_in*}
    grant   {gnt1_out* gnt2_out*}   {gnt1_in* gnt2_in*}
    accept  {acc_out*}              {acc_in*}
} {
    set found {}
    foreach {from to} [list $west_tile $east_tile $east_tile $west_tile] {
        set through {}
        foreach pattern $outputs { lappend through {*}[tile_pins $from $pattern] }
        set ends {}
        foreach pattern $inputs { lappend ends {*}[tile_pins $to $pattern] }
        set found [concat $found [find_timing_paths -through $through -to $ends -path_delay max -group_path_count 1]]
        report_checks -path_delay max -through $through -to $ends -fields $fields -digits 1 >> $paths
    }
    lappend alloc_summary "${label}_0_7" [worst_of $found]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set instances 0
set taps 0
set port_buffers 0
set repeaters 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} { incr taps; continue }
    incr instances
    if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} { incr port_buffers }
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]

set summary [concat [list \
    wns_ps            [format %.1f [worst_slack -max]] \
    tns_ps            [format %.1f [total_negative_slack -max]] \
    hold_wns_ps       [format %.1f [worst_slack -min]] \
] $alloc_summary [list \
    reg_to_reg        [worst_path -from [all_registers] -to [all_registers -data_pins]] \
    in_to_out         [worst_path -from [all_inputs] -to [all_outputs]] \
    slew_violations   [sta::max_slew_violation_count] \
    cap_violations    [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count] \
    instances         $instances \
    port_buffers      $port_buffers \
    taps              $taps \
    scan_flops        $scan_flops \
    cell_area_um2     [format %.1f [cell_area]] \
    core_area_um2     [format %.1f [core_area]] \
    utilization_pct   [format %.1f [expr {100 * [cell_area] / [core_area]}]] \
]]

# The tool layer may add reports of the layout tool's own to the summary.
if {[info exists ::env(PNR_REPORT_HOOK)] && $::env(PNR_REPORT_HOOK) ne ""} {
    source $::env(PNR_REPORT_HOOK)
}

set channel [open $report_dir/placed_summary.rpt w]
foreach {key value} $summary {
    puts $channel [format "%-16s %s" $key $value]
}
close $channel
puts [read [set channel [open $report_dir/placed_summary.rpt]]]
close $channel
