# ============================================================================
# synth_row.tcl : gatesyn synthesis of the row with tiles as black boxes
# ============================================================================
# gatesyn tools/synth_row.tcl OUT_DIR SOURCE...

lassign $argv out_dir
set sources [lrange $argv 1 end]
file mkdir $out_dir

source flow/common/platform.tcl
set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------
# The SRAM's Liberty is in ns and pF, so it comes after the cells, whose
# first file sets the units.
read_liberty {*}$slow_libs
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $tech_lef {*}$cell_lefs
set_dont_use $synth_dont_use_cells

read_rtl -top xbar_row -blackbox xbar_tile {*}$sources

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n presetn}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set MODE func
read_sdc -read_dir /opt/signoff constraints/xbar_row.sdc

# An ECO's synthesis may add constraints of its own.
if {[info exists ::env(SYNTH_EXTRA_SDC)] && $::env(SYNTH_EXTRA_SDC) ne ""} {
    read_sdc $::env(SYNTH_EXTRA_SDC)
}
set_clock_latency 0 [get_clocks {clk pclk}]
set_dont_touch [get_cells -quiet *u_icg]

# The reset bypass cells keep their form, which case analysis can follow.
set_dont_touch [get_cells -quiet {*u_bypass_inv *u_bypass_mux}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/synth_stages

write_netlist $out_dir/synth.v
file copy -force constraints/xbar_row.sdc $out_dir/synth.sdc

report_results                   > $out_dir/synth_results.rpt
report_cell_usage -flat          > $out_dir/synth_cells.rpt
report_design_area               > $out_dir/synth_area.rpt
report_checks -path_count 20     > $out_dir/synth_timing.rpt
report_estimate                  > $out_dir/synth_estimate.rpt
report_self_check                > $out_dir/synth_self_check.rpt
