# ============================================================================
# timing.tcl : flat timing of the row with its eight tiles
# ============================================================================
# One mode and one corner a session. The caller names the inputs in FLAT_*
# variables; scripts/flat_timing.py judges the summary that this writes.

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/flat/common.tcl

set flat_dir     [required FLAT_DIR]
set mode         [required FLAT_MODE]
set corner       [required FLAT_CORNER]
set row_netlist  [existing [required FLAT_ROW_NETLIST]]
set tile_netlist [existing [required FLAT_TILE_NETLIST]]
set row_spef     [existing [required FLAT_ROW_SPEF]]
set tile_spefs   [lmap path [required FLAT_TILE_SPEFS] { existing $path }]
set sdc_file     [existing [required FLAT_SDC]]
set thread_count [required FLAT_THREADS]
set compare_file ""
if {[info exists ::env(FLAT_COMPARE)] && $::env(FLAT_COMPARE) ne ""} {
    set compare_file [existing $::env(FLAT_COMPARE)]
}

# Parasitics extracted before the netlist was written belong to an older layout.
if {[file mtime $row_spef] < [file mtime $row_netlist]} {
    fail_stage "$row_spef is older than $row_netlist"
}

set stamps [list row_netlist=[stamp $row_netlist] tile_netlist=[stamp $tile_netlist] row_spef=[stamp $row_spef]]
foreach path [lsort -unique $tile_spefs] {
    lappend stamps tile_spef=[stamp $path]
}

set tile_count 8
if {[llength $tile_spefs] != $tile_count} {
    fail_stage "FLAT_TILE_SPEFS names [llength $tile_spefs] files, not one for each of $tile_count tiles"
}
if {$mode ni {func shift capture}} {
    fail_stage "unknown mode '$mode'"
}
if {$corner ni {SS FF}} {
    fail_stage "unknown corner '$corner', not SS or FF"
}
set_thread_count $thread_count
file mkdir $flat_dir
set summary_file $flat_dir/summary.rpt
set paths_file   $flat_dir/paths.rpt
file delete -force $summary_file

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, which both corners take with the
# constraints' 10% derates. The SRAM's Liberty is in ns and pF, so the
# cells' files come first and set the units.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_verilog $row_netlist
read_verilog $tile_netlist
link_design xbar_row

set tiles {}
for {set k 0} {$k < $tile_count} {incr k} {
    set name "g_tile\[$k\].u_tile"
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "xbar_tile"} {
        fail_stage "the row netlist has no tile instance $name"
    }
    lappend tiles $name
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each tile copy takes its own file, so that one copy can differ.
with_output_to_variable spef_messages {
    read_spef $row_spef
    foreach name $tiles spef $tile_spefs {
        read_spef -path $name $spef
    }
}
puts -nonewline $spef_messages

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port drivers stay in, as sign-off times the row with them; the variable
# that drops them is for tile views only.
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::MODE $mode
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival of the row's own registers,
# as in sign-off, which sees each tile and SRAM as a macro. The clock
# arrival helper that the constraints source would count the tiles'
# registers and the SRAMs too and move every port budget (by 12 ps at SS on
# the row of commit 7d2ae57), so its list of registers is filtered to the
# row's own standard cells each time it is sourced.
proc in_tile {name} {
    foreach tile $::tiles {
        if {[string first "$tile/" $name] == 0} {
            return 1
        }
    }
    return 0
}

proc row_registers_only {command code result op} {
    if {[file tail [lindex $command end]] ne "sdc.tcl" || $code != 0} return
    if {[info commands ::clock_arrival::sinks] eq ""} {
        fail_stage "the clock arrival helper has no ::clock_arrival::sinks to filter"
    }
    rename ::clock_arrival::sinks ::clock_arrival::every_sink
    proc ::clock_arrival::sinks {clock} {
        set found {}
        dict for {corner pins} [::clock_arrival::every_sink $clock] {
            dict for {pin time} $pins {
                set cell [get_property [$pin instance] ref_name]
                if {![in_tile [get_full_name $pin]] && [string match *_ASAP7_75t_* $cell]} {
                    dict set found $corner $pin $time
                }
            }
        }
        return $found
    }
    incr ::helper_filtered
}
set helper_filtered 0
trace add execution source leave row_registers_only
with_output_to_variable sdc_messages { read_sdc $sdc_file }
trace remove execution source leave row_registers_only
if {!$helper_filtered} {
    fail_stage "$sdc_file sourced no clock arrival helper, so the port budgets are not those of sign-off"
}
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-0(36[3-9]|471)\].*$} $sdc_messages]
if {$unmatched} {
    fail_stage "constraints in $sdc_file match nothing ($unmatched warnings)"
}
set_propagated_clock [all_clocks]

# Delay options of the layout tool, so that gates are timed as in sign-off
if {[info exists ::env(PNR_FLAT_HOOK)] && $::env(PNR_FLAT_HOOK) ne ""} {
    source $::env(PNR_FLAT_HOOK)
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts as a fault unless its net has no
# other pin: the adders' unused carry outputs are extracted as nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set partial {}
set dangling 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        set unannotated_count $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial_count $count
    } elseif {[string trim $line] ne ""} {
        set pattern [string map {[ \\[ ] \\]} [string trim $line]]
        set pin [get_pins -quiet $pattern]
        if {![llength $pin]} {
            set pin [get_ports -quiet $pattern]
        }
        if {[llength $pin] != 1} {
            fail_stage "annotation report line '$line' names no pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$section eq "unannotated" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1)} {
            incr dangling
        } elseif {$section eq "unannotated"} {
            lappend unannotated [get_full_name $pin]
        } elseif {$section eq "partial"} {
            lappend partial [get_full_name $pin]
        } else {
            fail_stage "annotation report line '$line' stands before any count"
        }
    }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
    fail_stage "the annotation report has no driver counts"
}
if {$unannotated_count != [llength $unannotated] + $dangling || $partial_count != [llength $partial]} {
    fail_stage "the annotation report lists other counts than it gives"
}
foreach pin [lrange [concat $unannotated $partial] 0 9] {
    puts "not annotated: $pin"
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# Midway between early and late arrival of the rising edge, as the tile
# flow measures its registers. Clock gates are left out.
set arrivals {}
set row_times {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail_stage "no rising clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $inst] [expr {($early + $late) / 2.0}]
    if {![in_tile [get_full_name $inst]] && [string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
        lappend row_times [expr {($early + $late) / 2.0}]
    }
}
if {![dict size $arrivals]} {
    fail_stage "no register on clk"
}

proc arrival_of {pin} {
    global arrivals
    set name [get_full_name [$pin instance]]
    if {![dict exists $arrivals $name]} {
        return ""
    }
    dict get $arrivals $name
}

# ----------------------------------------------------------------------------
# Slack by tile
# ----------------------------------------------------------------------------
set by_tile {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set owner top
    for {set k 0} {$k < $tile_count} {incr k} {
        if {[string first "[lindex $tiles $k]/" $name] == 0} {
            set owner tile_$k
            break
        }
    }
    dict lappend by_tile $owner $pin
}

proc worst_into {pins side} {
    set found [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
    if {![llength $found]} {
        return n/a
    }
    format %.1f [tcl::mathfunc::min {*}[lmap path $found { get_property $path slack }]]
}

set level_summary {}
set owners {}
for {set k 0} {$k < $tile_count} {incr k} {
    lappend owners tile_$k
}
foreach owner [concat $owners top] {
    if {![dict exists $by_tile $owner]} {
        fail_stage "no register endpoints in $owner"
    }
    set pins [dict get $by_tile $owner]
    lappend level_summary endpoints_$owner \
        "[worst_into $pins max] [worst_into $pins min] [llength $pins]"
}

# ----------------------------------------------------------------------------
# Allocator paths
# ----------------------------------------------------------------------------
# From one tile's allocator outputs over the row's wires into the other
# tile's registers, tile 0 to tile 7 and back. The far tile's inputs are
# not given as a second -through: where a row net joins the two tiles'
# pins with no cell between, both lists fall on one pin and the timer
# drops those paths.
set buses {
    request {req_out*}              {req_in*}
    grant   {gnt1_out* gnt2_out*}   {gnt1_in* gnt2_in*}
    accept  {acc_out*}              {acc_in*}
    final   {fin_out*}              {fin_in*}
    deficit {deficit_out*}          {deficit_in*}
}

proc tile_pins {tile patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_pins [string map {[ \\[ ] \\]} $tile]/$pattern]
    }
    return $found
}

proc path_line {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set launch  [arrival_of $start]
    set capture [arrival_of $end]
    set skew [expr {$launch ne "" && $capture ne "" ? [format %.1f [expr {$capture - $launch}]] : "n/a"}]
    format "%.1f %s %s %s" [get_property $path slack] $skew [get_full_name $start] [get_full_name $end]
}

set fields {slew cap fanout}
set channel [open $paths_file w]
puts $channel "flat timing, mode $mode, corner $corner"
close $channel

set alloc_summary {}
set west [lindex $tiles 0]
set east [lindex $tiles end]
foreach {label outputs inputs} $buses {
    foreach {from to direction} [list $west $east 0_7 $east $west 7_0] {
        set through [tile_pins $from $outputs]
        set ends    [dict get $by_tile tile_[lsearch -exact $tiles $to]]
        set found [find_timing_paths -through $through -to $ends -path_delay max -group_path_count 1]
        if {![llength $found]} {
            fail_stage "no $label path from $from to $to"
        }
        set worst [lindex [lsort -real -index 0 [lmap path $found { list [get_property $path slack] $path }]] 0 1]
        lappend alloc_summary ${label}_${direction} [path_line $worst]
        with_output_to_variable text {
            report_checks -path_delay max -through $through -to $ends -fields $fields -digits 1 \
                -format full_clock_expanded
        }
        set channel [open $paths_file a]
        puts $channel "$label, $from to $to"
        puts $channel $text
        close $channel
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The registers that capture from any tile's allocator inputs and those
# that launch into them, found as the worst path into each endpoint, with
# the skew of each such path.
set inputs {}
foreach tile $tiles {
    foreach {label output_patterns input_patterns} $buses {
        lappend inputs {*}[tile_pins $tile $input_patterns]
    }
}
set port_paths [find_timing_paths -through $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set registers {}
set skews {}
foreach path $port_paths {
    set launch  [arrival_of [get_property $path startpoint]]
    set capture [arrival_of [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} continue
    dict set registers [get_full_name [[get_property $path startpoint] instance]] $launch
    dict set registers [get_full_name [[get_property $path endpoint] instance]] $capture
    lappend skews [expr {$capture - $launch}]
}
if {![llength $skews]} {
    fail_stage "no register-to-register path through the allocator ports"
}
set port_times [dict values $registers]
set port_low  [tcl::mathfunc::min {*}$port_times]
set port_high [tcl::mathfunc::max {*}$port_times]

# The registers behind the row's link ports, against the mean arrival of
# the row's own registers, which the port budgets count from
set link_inputs  [get_ports {ing_desc_* ing_flit_* egr_credit* cong_in*}]
set link_outputs [get_ports {ing_desc_ready* ing_grant_* egr_valid* egr_sop* egr_eop* egr_data* cong_out*}]
set link_registers {}
foreach path [find_timing_paths -from $link_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set time [arrival_of [get_property $path endpoint]]
    if {$time ne ""} {
        dict set link_registers [get_full_name [[get_property $path endpoint] instance]] $time
    }
}
foreach path [find_timing_paths -to $link_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set time [arrival_of [get_property $path startpoint]]
    if {$time ne ""} {
        dict set link_registers [get_full_name [[get_property $path startpoint] instance]] $time
    }
}
if {![dict size $link_registers]} {
    fail_stage "no register behind the link ports"
}
if {![llength $row_times]} {
    fail_stage "no register of the row's own on clk"
}
set mean [expr {[tcl::mathop::+ {*}$row_times] / [llength $row_times]}]

# The register that the constraints' port budgets count from, asked again
# of the same helper that the SDC calls
set reference [dict get [lrange [at_mean_arrival clk] 2 end] -reference_pin]
set reference_time [arrival_of [lindex [get_pins $reference] 0]]
set link_times [dict values $link_registers]
set link_low  [expr {[tcl::mathfunc::min {*}$link_times] - $mean}]
set link_high [expr {[tcl::mathfunc::max {*}$link_times] - $mean}]

# ----------------------------------------------------------------------------
# Sign-off's worst paths
# ----------------------------------------------------------------------------
# The same start and end as sign-off's 20 worst setup and hold endpoints of
# this mode and corner, from its table of slacks. A tile pin is passed
# through, since the flat path goes on to a register inside the tile.
# Resets are bounded by set_max_delay -ignore_clock_latency, which a tile's
# timing model cannot follow: its setup arcs hold the tile's clock latency,
# which sign-off then credits. They are left out of the 20 and their paths
# into the tiles are listed apart, as role reset.
proc object_of {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set found [get_pins -quiet $pattern]
    if {![llength $found]} {
        set found [get_ports -quiet $pattern]
    }
    if {[llength $found] != 1} {
        fail_stage "sign-off's path point $name is not in the flat netlist"
    }
    return $found
}

set compared 0
if {$compare_file ne ""} {
    set rows {max {} min {} reset {}}
    set channel [open $compare_file]
    while {[gets $channel line] >= 0} {
        set words [split $line "\t"]
        if {[lindex $words 0] ne "slack"} continue
        lassign $words -> side role -> slack end start
        if {$role ni {setup hold "output setup" "output hold"}} continue
        if {$start in {rst_n presetn}} {
            if {[in_tile $end]} {
                dict lappend rows reset [list [expr {$slack * 1e3}] reset $end $start $side]
            }
            continue
        }
        dict lappend rows $side [list [expr {$slack * 1e3}] $role $end $start $side]
    }
    close $channel

    set channel [open $flat_dir/compare.tsv w]
    foreach kind {max min reset} {
        set worst [lsort -real -index 0 [dict get $rows $kind]]
        if {$kind ne "reset"} {
            set worst [lrange $worst 0 19]
            if {[llength $worst] < 20} {
                fail_stage "$compare_file holds [llength $worst] $kind paths, not 20"
            }
        }
        foreach row $worst {
            set side [lindex $row 4]
            lassign $row signoff role end start
            set options {}
            foreach name [list $start $end] option {-from -to} {
                lappend options [expr {[in_tile $name] ? "-through" : $option}] [object_of $name]
            }
            set found [find_timing_paths {*}$options -path_delay $side -group_path_count 1]
            set flat [expr {[llength $found] ? [format %.1f [get_property [lindex $found 0] slack]] : "none"}]
            puts $channel [join [list $side $role [format %.1f $signoff] $flat $end $start] "\t"]
            incr compared
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set spef_warnings [regexp -all -line {^\[WARNING} $spef_messages]
set summary [list \
    mode              $mode \
    corner            $corner \
    sdc               $sdc_file \
    clk_period_ps     [format %.0f [get_property [get_clocks clk] period]] \
    row_netlist       $row_netlist \
    tile_netlist      $tile_netlist \
    row_spef          $row_spef \
    inputs            [join $stamps] \
]
foreach name $tiles spef $tile_spefs {
    lappend summary spef_[string map {g_tile\[ "" \].u_tile ""} $name] $spef
}
lappend summary \
    spef_warnings     $spef_warnings \
    unannotated       [llength $unannotated] \
    dangling          $dangling \
    partial           [llength $partial] \
    setup_wns_ps      [format %.1f [worst_slack -max]] \
    setup_tns_ps      [format %.1f [total_negative_slack -max]] \
    hold_wns_ps       [format %.1f [worst_slack -min]] \
    hold_tns_ps       [format %.1f [total_negative_slack -min]]
lappend summary {*}$alloc_summary {*}$level_summary
lappend summary \
    port_registers    [dict size $registers] \
    port_paths        [llength $skews] \
    port_arrival_ps   [format "%.1f %.1f" $port_low $port_high] \
    port_spread_ps    [format %.1f [expr {$port_high - $port_low}]] \
    port_skew_ps      [format "%.1f %.1f" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]] \
    link_registers    [dict size $link_registers] \
    link_offset_ps    [format "%.1f %.1f" $link_low $link_high] \
    registers         [llength $row_times] \
    mean_arrival_ps   [format %.1f $mean] \
    reference_ps      "[format %.1f $reference_time] [get_full_name $reference]" \
    compared          $compared

set channel [open $summary_file.new w]
foreach {key value} $summary {
    puts $channel [format "%-18s %s" $key $value]
}
puts $channel "end"
close $channel
file rename -force $summary_file.new $summary_file
puts [read [set channel [open $summary_file]]]
close $channel
