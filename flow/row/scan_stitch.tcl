# ============================================================================
# scan_stitch.tcl : top scan chains by clock and location
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_stage $global_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# The clock pin's net is followed back through buffers and clock gates to
# a port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set by_clock [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set clock [clock_port $inst]
    if {$clock eq ""} {
        fail_stage "scan flop [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain walks strips from the west end east, each strip north to south
# and back, so that it crosses the row once. A synchronizer's stages then move together behind its first one, in
# stage order, so that a first stage feeds only its own second stage and
# no chain ends on it.
set band [dbu $scan_band]
set chains [dict create]
dict for {chain clock} $scan_chains {
    if {![dict exists $by_clock $clock]} {
        fail_stage "no scan flop on $clock for chain $chain"
    }
    set banded {}
    foreach flop [dict get $by_clock $clock] {
        lassign $flop inst x y
        set strip [expr {$x / $band}]
        set along [expr {($strip % 2) ? $y : -$y}]
        lappend banded [list $inst $strip $along]
    }
    set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $banded]] { lindex $flop 0 }]

    set stages [dict create]
    foreach inst $order {
        if {[regexp $sync_pattern [$inst getName] -> sync stage]} {
            dict lappend stages $sync [list $stage $inst]
        }
    }
    set placed_sync {}
    set ordered {}
    foreach inst $order {
        if {[regexp $sync_pattern [$inst getName] -> sync stage]} {
            if {$sync in $placed_sync} continue
            lappend placed_sync $sync
            foreach entry [lsort -integer -index 0 [dict get $stages $sync]] {
                lappend ordered [lindex $entry 1]
            }
        } else {
            lappend ordered $inst
        }
    }
    if {[regexp $sync_pattern [[lindex $ordered end] getName] -> sync stage] && $stage == 0} {
        fail_stage "chain $chain ends on the first stage of $sync"
    }
    dict set chains $chain $ordered
    puts "scan order: chain $chain on $clock, [llength $ordered] flops, synchronizers kept whole: $placed_sync"
}
if {[dict size $by_clock] != [dict size $chains]} {
    fail_stage "scan flops on clocks [dict keys $by_clock], chains only for [dict values $scan_chains]"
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

# The RTL ties the top's scan outputs low; that tie goes once the chain's
# last flop drives them.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[regexp {^TIE} [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

set channel [open $report_dir/scan_chains.rpt w]
dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    drive_port "scan_out\[$chain\]" $previous
    puts $channel "chain $chain [llength $order] [dict get $scan_chains $chain] scan_in\[$chain\] -> scan_out\[$chain\]"
    foreach inst $order {
        puts $channel "  [$inst getName]"
    }
    puts "scan stitch: chain $chain, [llength $order] flops on [dict get $scan_chains $chain]"
}
close $channel

save_stage $stitch_db
