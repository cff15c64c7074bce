# ============================================================================
# eco.tcl : timing ECO of the routed tile on sign-off parasitics
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl
source flow/tile/port_buffers.tcl
source flow/tile/clock_report.tcl
source flow/tile/route_checks.tcl
source flow/tile/useful_skew.tcl
source flow/tile/vt_swap.tcl
source flow/common/vt_recover.tcl
set_thread_count $thread_count

read_final_flavours
open_corners $finished_db
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library [lindex $cell_lefs end]
}
read_tree_timing
set block [ord::get_db_block]

proc read_signoff_parasitics {} {
    global eco_spef_dir
    foreach {corner view} {slow SS fast FF} {
        set spef $eco_spef_dir/$view.spef
        if {![file exists $spef]} {
            fail_stage "no sign-off parasitics at $spef"
        }
        read_spef -corner $corner $spef
    }
}
read_signoff_parasitics

# Port budgets count from the mean clock arrival, which the constraints take
# when they are read. Read on the estimates above, they left the flit data
# inputs' hold 4 ps better here than at sign-off (A7: +6.1 ps there), so
# they are read again on sign-off's parasitics, and those again after them.
read_tree_timing
read_signoff_parasitics
report_corner_slack "sign-off parasitics"

# The port budgets count from the register nearest the mean arrival, and
# sign-off's mean, which counts other clock edges too, can pick another one
# than this session. That moves every port path alike, by an amount read
# from sign-off's worst path timed here, which the edits below allow for.
set port_shift [signoff_port_shift $eco_signoff_dir/timing/func/SS/setup.rpt]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental

# Cells that stand keep their places; only new and resized ones move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
delay_late_registers $skew_buffer $eco_skew_capture $eco_skew_spare $port_shift
set moved_nets [move_to_later_leaves $eco_leaf_reach $eco_leaf_target $eco_leaf_margin $port_shift]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A repair runs only where its check misses the margin, so that a met
# check gains no cells.
# Sign-off reads port paths port_shift later than this session, so the
# margin covers that as well.
set setup_margin [expr {$eco_setup_margin + max(0.0, $port_shift)}]
if {[info exists ::env(PNR_ECO_HOOK)] && $::env(PNR_ECO_HOOK) ne ""} {
    source $::env(PNR_ECO_HOOK)
}
set slvt_cells [swap_to_slvt [expr {$setup_margin + $eco_slvt_extra}] $eco_slvt_rounds]
puts "eco: [llength $slvt_cells] cells swapped to SLVT"
repair_design
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[mend_port_buffers $port_buffer_cell]} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}

# Hold that the edits took under the margin gets one buffer at the pin where
# setup has room, which spares the padding that a whole hold repair gives
# every narrow end. Repair takes what still misses the margin, ports and
# ends without setup room among them.
set padded 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_hold_margin] {
    set pin [$path pin]
    if {[get_property $pin is_port]} continue
    set room [worst_setup_slack -to $pin]
    if {$room eq "" || $room < $eco_hold_room} continue
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr padded
}
puts "eco: $padded hold ends padded with one buffer"
if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
}
mend_port_buffers $port_buffer_cell

set changed {}
dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        [$block findInst $name] setPlacementStatus PLACED
        lappend changed $name
    }
}
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
check_port_registers $report_dir/eco_port_registers.rpt

# Wires of every net on a new, resized or moved cell are routed again.
set after [cell_states]
set touched {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach name $moved_nets {
    dict set touched $name [$block findNet $name]
}
set removed [llength [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]]
puts "eco: [llength $changed] cells new or resized, $removed removed, [dict size $touched] nets routed again"

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# Logic with slack goes back to RVT in place. The twins keep every pin, so
# no net joins the ones routed again. Each swap is checked again on the
# finished tile's own extraction, which the row's flat timing reads.
if {$eco_recover} {
    vt_recover -setup_margin [expr {$eco_recover_setup_margin + $eco_recover_guard + max(0.0, $port_shift)}] \
        -hold_margin [expr {$eco_recover_hold_margin + $eco_recover_hold_guard}] \
        -block 1 -port_room [vt_read_pin_room $eco_recover_port_room] \
        -flow_spef [list slow $tile_dir/finished.spef] -signoff_spef [list slow $eco_spef_dir/SS.spef] \
        -report $report_dir/eco_vt_recover.rpt
    report_corner_slack "recovered"
    check_port_registers $report_dir/eco_port_registers.rpt
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer \
    -output_drc $report_dir/eco_drc.rpt \
    -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

set markers [router_markers $report_dir/eco_drc.rpt]
puts "eco: $markers router markers"
if {$markers} {
    fail_stage "$markers router markers remain (see $report_dir/eco_drc.rpt)"
}

save_stage $final_db
write_def $final_def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $final_v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $tile_dir/final.spef
read_spef $tile_dir/final.spef
read_tree_timing
read_spef $tile_dir/final.spef
report_corner_slack "final"

set summary_stage final
source flow/tile/final_report.tcl
