# ============================================================================
# cts.tcl : row clock trees, port budgets and timing repair
# ============================================================================

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl
set_thread_count $thread_count

open_row_corners $placed_db
read_row_timing
set_wire_rc -clock -layers $clock_wire_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# The tree builder balances the SRAMs' gates with the row's flops, which
# clocked each SRAM about 160 ps after the tile registers that feed it and
# took some 3,000 hold buffers. Each SRAM's gates are therefore kept off the
# tree and hang, once it is built, on the clock net of the tile that
# drives the SRAM, whose registers are clocked about 200 ps behind the
# tile's pin.
set gates [place_sram_gates]
foreach entry $gates {
    [[lindex $entry 0] findITerm CLK] disconnect
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -max_skew $cts_max_skew \
    -no_timing

foreach entry $gates {
    lassign $entry gate tile
    [$gate findITerm CLK] connect [[$tile findITerm clk] getNet]
}
puts "SRAM clock gates: [llength $gates] $sram_gate_cell on their tiles' clock nets"

# ----------------------------------------------------------------------------
# Row flops behind the tiles
# ----------------------------------------------------------------------------
set delayed 0
foreach net [$block getNets] {
    set driver ""
    set flops 0
    set blocks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master isBlock]} {
            incr blocks
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
            incr flops
        }
    }
    if {!$register_delay_cells || !$flops || $blocks || $driver eq "" || ![string match clkbuf* [$driver getName]]} continue
    set input [$driver findITerm A]
    lassign [$input getAvgXY] ok x y
    for {set cell 0} {$cell < $register_delay_cells} {incr cell} {
        insert_buffer -buffer_cell $register_delay_cell -load_pins [list [get_full_name [sta::db_to_sta_pin $input]]] \
            -location [list [microns $x] [microns $y]] -buffer_name row_clock_delay -net_name row_clock_delay
    }
    incr delayed
}
puts "row flops: $delayed leaves delayed by $register_delay_cells $register_delay_cell"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The constraints are read again so that the port delays count from the
# register nearest the mean arrival of the built tree.
read_row_tree_timing
estimate_parasitics -placement
report_corner_slack "tree"
source flow/row/clock_report.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "repaired"
source flow/row/clock_report.tcl

save_stage $cts_db
