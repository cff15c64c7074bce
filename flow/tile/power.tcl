# ============================================================================
# power.tcl : tile power grid, rails to M6 supply pins
# ============================================================================

source flow/tile/settings.tcl
source flow/common/stage.tcl
set_thread_count $thread_count

open_stage $floorplan_db

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# M5 pairs fall in the gaps left between groups of bit columns; the
# floorplan placed the pins around the same offset and pitch. pdngen's offset
# is the first strap's centre line, and the pair's left edge is wanted.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_space \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_offset + $m5_strap_width / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_space \
    -pitch $m6_strap_pitch -offset $m6_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every M5 strap must stay clear of the pins above and below it.
set block [ord::get_db_block]
set clash 0
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box xMin] [$box xMax] $net_name]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach strap $straps {
                lassign $strap x0 x1 net_name
                if {[$box xMin] < $x1 && [$box xMax] > $x0} {
                    puts "pin [$bterm getName] lies under an M5 strap at x [microns $x0]"
                    incr clash
                }
            }
        }
    }
}
if {$clash} {
    fail_stage "$clash pins lie under M5 straps"
}
puts "power: [llength $straps] M5 straps, none over a pin; first [lrange [lsort -integer -index 0 $straps] 0 1]"

check_supplies {VDD VSS}

save_stage $power_db
