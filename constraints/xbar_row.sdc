# ============================================================================
# xbar_row.sdc : timing constraints of the crossbar row
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF. MODE is func, shift or
# capture for sign-off, and flow for the layout steps (func with scan_en
# free).

if {[info exists ::MODE]} {
    set sdc_mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set sdc_mode $::env(MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture flow}} {
    error "xbar_row.sdc: unknown MODE '$sdc_mode'"
}
set test_clocking [expr {$sdc_mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core period in ps is the grade's: 1111 (900 MHz) unless PERIOD_PS
# names another, as the 1.0 GHz grade's sign-off and the layout flow do
# (1000). Shift, capture and pclk run at 100 MHz in every grade.
if {[info exists ::PERIOD_PS]} {
    set core_period $::PERIOD_PS
} elseif {[info exists ::env(PERIOD_PS)]} {
    set core_period $::env(PERIOD_PS)
} else {
    set core_period 1111
}
if {![string is integer -strict $core_period] || $core_period < 800 || $core_period > 1111} {
    error "xbar_row.sdc: PERIOD_PS '$core_period' is not a period in ps from 800 to 1111"
}
set clk_period [expr {$test_clocking ? 10000 : $core_period}]

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000       [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
switch $sdc_mode {
    func {
        # Functional mode: scan shift off, reset synchronizers in use
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift mode: chains load through SI at 100 MHz
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture mode: one functional clock at 100 MHz, synchronizers bypassed
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # Layout steps: scan shift free, synchronizers in use. test_mode is
        # constant in every sign-off mode. Left free, it gave the layout a
        # path through the reset bypass into the APB read data that no mode
        # times, which setup repair then chased (-114 ps at the tree stage).
        set_case_analysis 0 [get_ports test_mode]
    }
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set apb_inputs       [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs      [get_ports {apb_prdata* apb_pready apb_pslverr}]
set cong_inputs      [get_ports {cong_in*}]
set link_inputs      [get_ports {ing_desc_valid* ing_desc_slot* ing_desc_len* ing_desc_group*
                                 ing_desc_hash* ing_flit_valid* ing_flit_data* egr_credit*}]
set link_outputs     [get_ports {ing_desc_ready* ing_grant_valid* ing_grant_slot* egr_valid*
                                 egr_sop* egr_eop* egr_data* cong_out*}]
set test_inputs      [get_ports {scan_en test_mode}]
set pclk_scan_input  [get_ports {scan_in[33]}]
set pclk_scan_output [get_ports {scan_out[33]}]

# Chains 0 to 32 run on clk
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend clk_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# APB slave, 4 ns each way in every mode
set_input_delay  {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# pclk scan chain, tester pins at 100 MHz in every mode
set_input_delay  {*}$pclk_outside -max 4000 $pclk_scan_input
set_input_delay  {*}$pclk_outside -min 0    $pclk_scan_input
set_output_delay {*}$pclk_outside -max 4000 $pclk_scan_output
set_output_delay {*}$pclk_outside -min 0    $pclk_scan_output

set clk_inputs  [concat $cong_inputs $link_inputs $test_inputs $clk_scan_inputs]
set clk_outputs [concat $link_outputs $clk_scan_outputs]

if {$test_clocking} {
    # tester pins, 100 MHz
    set_input_delay  {*}$clk_outside -max 4000 $clk_inputs
    set_output_delay {*}$clk_outside -max 4000 $clk_outputs
} else {
    # Shares of the period, rounded up to the ps (doc/plan.rst, section 11):
    # congestion levels of the other rows 54.9% (84 ps of wire at 900 MHz)
    set_input_delay  {*}$clk_outside -max [expr {int(ceil($core_period * 0.549))}] $cong_inputs
    # ingress and egress link partners, 45% in and 50% out
    set_input_delay  {*}$clk_outside -max [expr {int(ceil($core_period * 0.45))}] $link_inputs
    set_output_delay {*}$clk_outside -max [expr {int(ceil($core_period * 0.50))}] $link_outputs
    # Scan pins are static in functional mode, held by the chip's test
    # controller, and scan_en deselects every chain. They are timed from the
    # clock edge here, 10 ps after it, and at 100 MHz in shift and capture.
    set_input_delay  {*}$clk_outside -max 10 [concat $test_inputs $clk_scan_inputs]
    set_output_delay {*}$clk_outside -max 10 $clk_scan_outputs
}
set_input_delay  {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. Every crossing passes a synchronizer or the
# bridge's held words, so each is bounded to 1 ns for setup and needs no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and presetn assert at any time and are released through each
# domain's reset synchronizer, so they are bounded to 1 ns and need no hold.
# The input delays only name each reset's own clock.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
