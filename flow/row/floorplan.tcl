# ============================================================================
# floorplan.tcl : row outline, tiles, SRAMs, pins and ties
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_netlist $netlist_file $design
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The tile row sets the width, the bands the height. Tiles step by a whole
# number of tile grid units, which leaves the channel between them.
set tile_list [tiles]
set sram_list [srams]
if {[llength $tile_list] != 8 || [llength $sram_list] != 16} {
    fail_stage "[llength $tile_list] tiles and [llength $sram_list] SRAMs, not 8 and 16"
}
set tile_master [[lindex $tile_list 0] getMaster]
set sram_master [[lindex $sram_list 0] getMaster]
set tile_w [microns [$tile_master getWidth]]
set tile_h [microns [$tile_master getHeight]]
set sram_w [microns [$sram_master getWidth]]
set sram_h [microns [$sram_master getHeight]]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

set tile_step [snap_up [expr {$tile_w + $channel_min}] $tile_grid_x]
set channel   [expr {$tile_step - $tile_w}]
if {$channel > $channel_max} {
    fail_stage [format "channel of %.3f um is over %.1f um" $channel $channel_max]
}

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_w [microns [$site getWidth]]
set row_h  [microns [$site getHeight]]

set tile_x0 [snap_up [expr {$core_margin_x + $west_end}] $tile_grid_x]
set tile_y  [snap_up [expr {$core_margin_y + $south_band_min}] $tile_grid_y]
set core_w_needed [snap_up [expr {$tile_x0 + 7 * $tile_step + $tile_w + $east_end - $core_margin_x}] $site_w]
set core_h_needed [snap_up [expr {$tile_y + $tile_h + $north_band_min - $core_margin_y}] $row_h]
if {$core_w_needed > $core_w + 1e-6 || $core_h_needed > $core_h + 1e-6} {
    fail_stage [format "tiles and bands need a core of %.3f x %.3f um, the fixed one is %.3f x %.3f" \
        $core_w_needed $core_h_needed $core_w $core_h]
}
set die_w   [expr {$core_w + 2 * $core_margin_x}]
set die_h   [expr {$core_h + 2 * $core_margin_y}]
set core_top [expr {$core_margin_y + $core_h}]

puts [format "outline: tile %.3f x %.3f um, step %.3f, channel %.3f; die %.3f x %.3f um" \
    $tile_w $tile_h $tile_step $channel $die_w $die_h]
puts [format "outline: south band %.3f um, north band %.3f um, west end %.3f um, east end %.3f um" \
    [expr {$tile_y - $core_margin_y}] [expr {$core_top - $tile_y - $tile_h}] \
    [expr {$tile_x0 - $core_margin_x}] [expr {$core_margin_x + $core_w - $tile_x0 - 7 * $tile_step - $tile_w}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] $core_top] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
set k 0
foreach tile $tile_list {
    place_macro -macro_name [$tile getName] -location [list [expr {$tile_x0 + $k * $tile_step}] $tile_y] \
        -orientation $tile_orientation -exact
    $tile setPlacementStatus FIRM
    incr k
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Input 2k+j of tile k: j = 0 stands west of the tile's SRAM pins, mirrored
# so that its pins face east, and j = 1 east of them, facing west. Both
# stand against the north edge, on the M4 track grid of their pins.
proc pin_span {master pattern} {
    set xs {}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        set box [$mterm getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
    }
    if {![llength $xs]} {
        fail_stage "[$master getName] has no pin $pattern"
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

lassign [pin_span $tile_master sram_*] sram_pins_west sram_pins_east
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set sram_y [expr {floor(($core_top - $sram_h) / $m4_pitch) * $m4_pitch}]

set index 0
foreach sram $sram_list {
    set tile_x [expr {$tile_x0 + ($index / 2) * $tile_step}]
    if {$index % 2 == 0} {
        set x [expr {$tile_x + $sram_pins_west - $sram_pin_clear - $sram_w}]
        set orientation MY
    } else {
        set x [expr {$tile_x + $sram_pins_east + $sram_pin_clear}]
        set orientation R0
    }
    place_macro -macro_name [$sram getName] -location [list [snap_up $x $site_w] $sram_y] \
        -orientation $orientation -exact
    $sram setPlacementStatus FIRM
    incr index
}
puts [format "SRAMs: tile SRAM pins %.2f to %.2f um, SRAMs at y %.3f, gap of each pair %.2f um" \
    $sram_pins_west $sram_pins_east $sram_y [expr {$sram_pins_east - $sram_pins_west + 2 * $sram_pin_clear}]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Ingress north and egress south, each over the tile pins that it meets;
# congestion in west and out east; APB, pclk, resets and test west. clk
# has a place of its own on the north edge.
proc tile_pins_of {net {depth 0}} {
    set found {}
    if {$depth > 8} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "xbar_tile"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach other [$inst getITerms] {
                if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
                if {[$other getNet] eq $net} continue
                lappend found {*}[tile_pins_of [$other getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc side_of {name} {
    foreach {pattern side} {
        ing_*     north
        egr_*     south
        cong_out* east
        cong_in*  west
        apb_*     west
        clk       clock
        rst_n     west
        pclk      west
        presetn   west
        scan_*    west
        test_mode west
    } {
        if {[string match $pattern $name]} { return $side }
    }
    fail_stage "port $name has no edge in the floorplan"
}

set wanted [dict create north {} south {} west {} east {} clock {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side [side_of $name]
    set x 0.0
    if {$side in {north south}} {
        set net [$bterm getNet]
        set pins [expr {$net eq "NULL" ? {} : [tile_pins_of $net]}]
        if {![llength $pins]} {
            fail_stage "port $name reaches no tile pin"
        }
        set sum 0.0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] ok px py
            set sum [expr {$sum + [microns $px]}]
        }
        set x [expr {$sum / [llength $pins]}]
    }
    dict lappend wanted $side [list $name $x]
}

# ----------------------------------------------------------------------------
# Pin slots
# ----------------------------------------------------------------------------
proc snap_to_track {layer along vertical} {
    set grid  [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set first [microns [lindex $lines 0]]
    set step  [microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]
    expr {$first + round(($along - $first) / $step) * $step}
}

proc pin_shape {layer} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width  [microns [$tech_layer getWidth]]
    set area   [microns [microns [$tech_layer getArea]]]
    set length [expr {max(0.1, ceil($area / $width / 0.008) * 0.008)}]
    list $width $length
}

# North and south: each pin as near its tile pins as the pitch allows,
# in the order of those pins
proc place_row_edge {entries edge_y inward layers low high} {
    global pin_pitch
    set entries [lsort -real -index 1 $entries]
    set slots {}
    set last [expr {$low - $pin_pitch}]
    foreach entry $entries {
        set x [expr {max([lindex $entry 1], $last + $pin_pitch)}]
        lappend slots $x
        set last $x
    }
    if {$last > $high} {
        # Too many pins to the east: push back from the east end
        set next [expr {$high + $pin_pitch}]
        for {set i [expr {[llength $slots] - 1}]} {$i >= 0} {incr i -1} {
            set x [expr {min([lindex $slots $i], $next - $pin_pitch)}]
            lset slots $i $x
            set next $x
        }
        if {[lindex $slots 0] < $low} {
            fail_stage "edge at y $edge_y holds no more than [expr {int(($high - $low) / $pin_pitch)}] pins"
        }
    }
    set count 0
    foreach entry $entries x $slots {
        set layer [lindex $layers [expr {$count % 2}]]
        lassign [pin_shape $layer] width length
        place_pin -pin_name [lindex $entry 0] -layer $layer -pin_size [list $width $length] \
            -location [list [snap_to_track $layer $x 1] [expr {$edge_y + $inward * $length / 2}]]
        incr count
    }
}

# West and east: spread evenly, in the order given
proc place_side_edge {names edge_x inward layers low high} {
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        lassign [pin_shape $layer] width length
        set y [expr {$low + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $layer -pin_size [list $length $width] \
            -location [list [expr {$edge_x + $inward * $length / 2}] [snap_to_track $layer $y 0]]
        incr index
    }
}

proc bus_order {entries patterns} {
    set ordered {}
    foreach pattern $patterns {
        set bits {}
        foreach entry $entries {
            set name [lindex $entry 0]
            if {![string match $pattern $name]} continue
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $index $name]
        }
        lappend ordered {*}[lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
    }
    if {[llength $ordered] != [llength $entries]} {
        fail_stage "[expr {[llength $entries] - [llength $ordered]}] side pins fall in no group"
    }
    return $ordered
}

set low  $pin_corner_free
set high [expr {$die_w - $pin_corner_free}]
place_row_edge [dict get $wanted north] $die_h -1 $pin_layers $low $high
place_row_edge [dict get $wanted south] 0      1 $pin_layers $low $high

set side_layers {M4 M6}
set west_names [bus_order [dict get $wanted west] {
    cong_in* apb_* scan_in* scan_out* scan_en test_mode rst_n presetn pclk
}]
place_side_edge $west_names 0 1 $side_layers $pin_corner_free [expr {$die_h - $pin_corner_free}]
set east_names [bus_order [dict get $wanted east] {cong_out*}]
place_side_edge $east_names $die_w -1 $side_layers $pin_corner_free [expr {$die_h - $pin_corner_free}]

# ----------------------------------------------------------------------------
# Clock pin
# ----------------------------------------------------------------------------
# The tile clock trunk's root stands midway between the outer tiles' clock
# pins, above the tile row. clk goes on the north edge over the middle of
# the channel nearest that root, between two tiles' ingress pin groups, so
# that the port's first cell feeds the root directly. From the northwest
# corner, four more trunk cells stood ahead of the root.
set clock_pin_xs [lsort -real [lmap tile $tile_list {
    lassign [[$tile findITerm clk] getAvgXY] ok x y
    microns $x
}]]
set trunk_root_x [expr {([lindex $clock_pin_xs 0] + [lindex $clock_pin_xs end]) / 2}]
set clock_x ""
foreach west [lrange $tile_list 0 end-1] east [lrange $tile_list 1 end] {
    set middle [expr {([microns [[$west getBBox] xMax]] + [microns [[$east getBBox] xMin]]) / 2}]
    if {$clock_x eq "" || abs($middle - $trunk_root_x) < abs($clock_x - $trunk_root_x)} {
        set clock_x $middle
    }
}
set clock_x [snap_to_track $clock_pin_layer $clock_x 1]
lassign [pin_shape $clock_pin_layer] width length
place_pin -pin_name clk -layer $clock_pin_layer -pin_size [list $width $length] \
    -location [list $clock_x [expr {$die_h - $length / 2}]]

# A north pin within a pitch of clk ends the stage.
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk" || [side_of [$bterm getName]] ne "north"} continue
    set box [$bterm getBBox]
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $clock_x) < $pin_pitch} {
        fail_stage [format "north pin %s stands within %.3f um of clk at x %.3f" [$bterm getName] $pin_pitch $clock_x]
    }
}
puts [format "clock pin: clk on %s at (%.3f, %.3f) um, trunk root at x %.3f um" \
    $clock_pin_layer $clock_x $die_h $trunk_root_x]

puts "pins: north [llength [dict get $wanted north]], south [llength [dict get $wanted south]],\
      west [llength $west_names], east [llength $east_names], clk north"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis shares one tie cell of each kind over the row. Each tile_id pin
# gets its own tie beside it, since the tile budgets 50 ps for the strap,
# and each SRAM one of each kind for its constant pins. Global placement
# puts them down.
set tie_nets {}
foreach inst [$block getInsts] {
    if {![matches_any $tie_cells [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend tie_nets [list $inst [$iterm getNet] [[$iterm getMTerm] getName]]
        }
    }
}

set ties 0
foreach entry $tie_nets {
    lassign $entry old_tie net output
    set master [$old_tie getMaster]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $old_tie} continue
        set inst [$iterm getInst]
        switch [[$inst getMaster] getName] {
            xbar_tile          { dict lappend groups "[$inst getName]/[[$iterm getMTerm] getName]" $iterm }
            fakeregfile_128x64 { dict lappend groups [$inst getName] $iterm }
        }
    }
    dict for {key iterms} $groups {
        set tie [odb::dbInst_create $block $master "tie_[incr ties]"]
        set tie_net [odb::dbNet_create $block "tie_net_$ties"]
        [$tie findITerm $output] connect $tie_net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tie_net
            lassign [$iterm getAvgXY] ok px py
            incr sum_x $px
            incr sum_y $py
        }
        $tie setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    }
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $old_tie
        odb::dbNet_destroy $net
    }
}
puts "ties: $ties tie cells, one for each tile_id pin and each SRAM's constants"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Channels between tiles hold wires only. Each SRAM keeps a halo.
set core [$block getCoreArea]
set tiles_placed [lmap tile $tile_list { $tile getBBox }]
for {set k 0} {$k < 7} {incr k} {
    set left  [lindex $tiles_placed $k]
    set right [lindex $tiles_placed [expr {$k + 1}]]
    odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
}
set halo [dbu $sram_halo]
foreach sram $sram_list {
    set box [$sram getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [$core yMax]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows stop a halo short of every macro, so that no tap or end cap stands
# in an SRAM's keep-out.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

save_stage $floorplan_db
