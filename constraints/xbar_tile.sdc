# ============================================================================
# xbar_tile.sdc : timing constraints of the crossbar tile
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF. MODE is func, shift or
# capture for sign-off, and flow for the layout steps, which time func with
# scan_en and test_mode free so that shift paths get hold repair.

if {[info exists ::MODE]} {
    set sdc_mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set sdc_mode $::env(MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture flow}} {
    error "xbar_tile.sdc: unknown MODE '$sdc_mode'"
}
set test_clocking [expr {$sdc_mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The core period in ps is the grade's: 1111 (900 MHz) unless PERIOD_PS
# names another, as the 1.0 GHz grade's sign-off and the layout flow do
# (1000). Shift and capture run at 100 MHz in every grade.
if {[info exists ::PERIOD_PS]} {
    set core_period $::PERIOD_PS
} elseif {[info exists ::env(PERIOD_PS)]} {
    set core_period $::env(PERIOD_PS)
} else {
    set core_period 1111
}
if {![string is integer -strict $core_period] || $core_period < 800 || $core_period > 1111} {
    error "xbar_tile.sdc: PERIOD_PS '$core_period' is not a period in ps from 800 to 1111"
}
set clk_period [expr {$test_clocking ? 10000 : $core_period}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
switch $sdc_mode {
    func {
        # Functional mode: scan shift off and reset bypass off
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift mode: chains load through SI at 100 MHz
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture mode: one functional clock at 100 MHz under test control
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
# Views for the top are written without a driving cell (SDC_NO_DRIVERS=1),
# because the timing model would count it into every arc.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set alloc_inputs   [get_ports {req_in* gnt1_in* gnt2_in* acc_in* fin_in* deficit_in*}]
set alloc_outputs  [get_ports {req_out* gnt1_out* gnt2_out* acc_out* fin_out* deficit_out*}]
set ingress_inputs [get_ports {ing_desc_valid* ing_desc_slot* ing_desc_len* ing_desc_group*
                               ing_desc_hash* ing_flit_valid* ing_flit_data* egr_credit*}]
set link_outputs   [get_ports {ing_desc_ready* ing_grant_valid* ing_grant_slot*
                               egr_valid* egr_sop* egr_eop* egr_data*}]
set top_inputs     [get_ports {sram_rdata* cfg_valid cfg_addr* cfg_data* cong_remote*}]
set top_outputs    [get_ports {sram_ren* sram_raddr* sram_wen* sram_wlink* sram_waddr*
                               sram_wdata* cong_local* stat_error* stat_collision*}]
set control_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set strap_inputs   [get_ports {tile_id*}]
set scan_outputs   [get_ports {scan_out*}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$test_clocking} {
    # tester pins through the top, 100 MHz
    set every_input  [concat $alloc_inputs $ingress_inputs $top_inputs $control_inputs $strap_inputs]
    set every_output [concat $alloc_outputs $link_outputs $top_outputs $scan_outputs]
    set_input_delay  {*}$outside -max 4000 $every_input
    set_input_delay  {*}$outside -min 0    $every_input
    set_output_delay {*}$outside -max 4000 $every_output
    set_output_delay {*}$outside -min 0    $every_output
} else {
    # Budgets follow the period (doc/plan.rst, section 11). The row's link
    # budgets are 45% of the period in and 50% out, rounded up to the ps,
    # and the row's top buffer and wire take 100 ps of each. The allocator's
    # half-iterations and the top's register paths leave the tile a fixed
    # share, and the top's wire between tiles the rest.
    set row_link_in  [expr {int(ceil($core_period * 0.45))}]
    set row_link_out [expr {int(ceil($core_period * 0.50))}]
    # allocator: period - 30 uncertainty - 420 for the tile's capture half
    set_input_delay  {*}$outside -max [expr {$core_period - 450}] $alloc_inputs
    # allocator: period - 30 uncertainty - 150 for the receiving tile's launch
    set_output_delay {*}$outside -max [expr {$core_period - 180}] $alloc_outputs
    # ingress: the row's input budget outside the row, 100 top buffer and wire
    set_input_delay  {*}$outside -max [expr {$row_link_in + 100}] $ingress_inputs
    # The valid bits reach the far tiles some 270 ps after the row's pins at
    # SS, and their setup into the flit gates closes the row at 1.000 ns. The
    # tile takes them 30 ps later still, so that the row's routes of the bits
    # do not depend on room that the tile's repair happens to leave.
    set_input_delay  {*}$outside -max [expr {$row_link_in + 300}] [get_ports ing_flit_valid*]
    # ingress and egress links: the row's output budget, 100 top wire and buffer
    set_output_delay {*}$outside -max [expr {$row_link_out + 100}] $link_outputs
    # SRAM read data (240 clock to Q derated, 120 wire), config and congestion
    # registers: the tile keeps 420, as for the allocator
    set_input_delay  {*}$outside -max [expr {$core_period - 450}] $top_inputs
    # The congestion levels reach the far tiles from their registers at the
    # row's west end over some 550 ps of repeaters, and close the row at
    # 1.000 ns there, so the tile keeps 65 ps less of their period.
    set_input_delay  {*}$outside -max [expr {$core_period - 385}] [get_ports cong_remote*]
    # SRAM pins (300 wire and setup), status and congestion registers in the top
    set_output_delay {*}$outside -max [expr {$core_period - 450}] $top_outputs
    # reset and test controls: top register and repeated wire
    set_input_delay  {*}$outside -max [expr {$core_period - 450}] $control_inputs
    # scan outputs: top wire to the next chain or port
    set_output_delay {*}$outside -max [expr {$core_period - 450}] $scan_outputs
    # tile_id: a static strap that the top ties to the tile's index beside
    # its pins; 50 covers the tie cell and wire. A false path would leave it
    # unbounded, and case analysis would time one copy only.
    set_input_delay  {*}$outside -max 50  $strap_inputs

    set_input_delay  {*}$outside -min 0 [concat $alloc_inputs $ingress_inputs $top_inputs $control_inputs $strap_inputs]
    set_output_delay {*}$outside -min 0 [concat $alloc_outputs $link_outputs $top_outputs $scan_outputs]
}
