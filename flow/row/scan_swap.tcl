# ============================================================================
# scan_swap.tcl : top flops to scan flops, enables on scan_en
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_stage $power_db
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# odb swaps only masters with the same pins, so each flop is made anew
# under its own name with CLK, D and QN on their old nets. SI stays open
# until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_flop_map $name]} {
        set inst_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $name]] $inst_name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
        if {[matches_any $scan_kept $name]} {
            lappend kept [$inst getName]
        } else {
            lappend others "[$inst getName] ($name)"
        }
    }
}
global_connect

puts "scan swap: $swapped flops to scan flops, SE on [$scan_enable getName]; [llength $kept] reset synchronizer flops kept: $kept"
if {[llength $others]} {
    fail_stage "[llength $others] registers have no scan twin: [lrange $others 0 9]"
}

check_supplies {VDD VSS}

save_stage $scan_swap_db
