# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
set_thread_count $thread_count

open_stage $global_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The scan flops are split into vertical strips of equal count, one chain
# each, and every strip is walked in bands from the north edge down, west to
# east and back.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
    fail_stage "$total scan flops for $scan_chains chains"
}

set band [dbu $scan_band]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set banded {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set row [expr {-($y / $band)}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend banded [list $inst $row $along]
    }
    lappend chains [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $banded]] { lindex $flop 0 }]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# A net left without loads goes, with the buffers, inverters and tie cell
# that drove only it.
proc drop_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} continue
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            drop_dead_net $input
        }
    }
}

# The scan outputs leave synthesis tied low; that tie goes once the chain's
# last flop drives them.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_dead_net $old
    }
    $bterm connect $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    drive_port "scan_out\[$chain\]" $previous
    lappend lengths [llength [lindex $chains $chain]]
}
puts "scan stitch: $total scan flops in $scan_chains chains of $lengths"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set channel [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $channel "chain $chain [llength [lindex $chains $chain]] scan_in\[$chain\] -> scan_out\[$chain\]"
    foreach inst [lindex $chains $chain] {
        puts $channel "  [$inst getName]"
    }
}
close $channel

save_stage $stitch_db
