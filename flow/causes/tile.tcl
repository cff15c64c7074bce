# ============================================================================
# tile.tcl : setup classes of the released tile at the grade's period
# ============================================================================

set ::PERIOD_PS 1000
source flow/tile/settings.tcl
source flow/common/stage.tcl
source flow/causes/paths.tcl

set release_dir $::env(CAUSES_RELEASE)
set causes_dir  $::env(CAUSES_DIR)
file mkdir $causes_dir

# ----------------------------------------------------------------------------
# Released tile on sign-off's parasitics
# ----------------------------------------------------------------------------
# The ECO swapped cells to SLVT, so all three flavours are read.
read_final_flavours
read_libraries
read_db $release_dir/tile/final.odb
read_spef $release_dir/signoff/xbar_tile/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc $sdc_file
puts [format "tile at %d ps: setup WNS %.1f ps, TNS %.1f ps" $::PERIOD_PS \
    [worst_slack -max] [total_negative_slack -max]]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Register endpoints go by their unit, whatever starts their worst path,
# and output ports by the constraints' groups. Input groups are timed from
# their ports, so they overlap the units. The SRAM's read address and data
# are the head pointer's loop through the top.
set unit_classes {
    "alloc grant" "alloc accept" "crossbar final match" "queue control" "flowlet table"
    "up-port selector" "other registers"
    "head loop, sram_raddr out" "out: allocator" "out: link" "out: top" "out: scan"
}
set input_classes {
    "head loop, sram_rdata in"  {sram_rdata*}
    "in: allocator"             {req_in* gnt1_in* gnt2_in* acc_in* fin_in* deficit_in*}
    "in: ingress"               {ing_desc_* ing_flit_* egr_credit*}
    "in: cfg, cong_remote"      {cfg_* cong_remote*}
    "in: reset, test"           {rst_n scan_en test_mode scan_in*}
    "in: tile_id"               {tile_id*}
}

proc classify_path {start end} {
    set end_classes {
        {sram_raddr*}                                                    "head loop, sram_raddr out"
        {req_out* gnt1_out* gnt2_out* acc_out* fin_out* deficit_out*}    "out: allocator"
        {ing_desc_ready* ing_grant_* egr_*}                              "out: link"
        {sram_* cong_local* stat_*}                                      "out: top"
        {scan_out*}                                                      "out: scan"
    }
    foreach {patterns class} $end_classes {
        foreach pattern $patterns {
            if {[string match $pattern $end]} { return $class }
        }
    }
    switch -regexp -- [instance_of $end] {
        {^g_output\[\d+\]\.u_alloc_grant\.}                   { return "alloc grant" }
        {^g_input\[\d+\]\.u_alloc_accept\.}                   { return "alloc accept" }
        {^u_xbar_slice\.}                                     { return "crossbar final match" }
        {^g_input\[\d+\]\.u_voq_ctrl\.}                       { return "queue control" }
        {^g_input\[\d+\]\.u_upport_select\.u_flowlet_table\.} { return "flowlet table" }
        {^g_input\[\d+\]\.u_upport_select\.}                  { return "up-port selector" }
    }
    return "other registers"
}

set endpoints [sort_endpoints $unit_classes]
puts "tile endpoints sorted: $endpoints"
foreach {class patterns} $input_classes {
    add_start_class $class [get_ports $patterns]
}
set tile_classes [concat $unit_classes [dict keys $input_classes]]
set paths [open $causes_dir/tile_paths.rpt w]
report_classes $tile_classes $causes_dir/tile_classes.rpt $paths
close $paths

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Cell area with taps and without fill, against the outline's bound
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [core_area]
set channel [open $causes_dir/tile_area.rpt w]
puts $channel [format "%-22s %10.1f" "cell area (um2)" $area]
puts $channel [format "%-22s %10.1f" "core area (um2)" $core]
puts $channel [format "%-22s %10.2f" "utilization (%)" [expr {100 * $area / $core}]]
puts $channel [format "%-22s %10.1f" "bound area (um2)" [expr {$max_utilization * $core}]]
puts $channel [format "%-22s %10.1f" "room (um2)" [expr {$max_utilization * $core - $area}]]
close $channel

puts [read [set channel [open $causes_dir/tile_classes.rpt]]]
close $channel
puts [read [set channel [open $causes_dir/tile_area.rpt]]]
close $channel
