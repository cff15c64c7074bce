# ============================================================================
# synth_tile.tcl : gatesyn synthesis of the tile at the slow corner
# ============================================================================
# gatesyn tools/synth_tile.tcl OUT_DIR FLOWLET_ENTRIES SOURCE...
# FLOWLET_ENTRIES "rtl" keeps the RTL's value; a number overrides it for
# sizing studies.

lassign $argv out_dir flowlet_entries
set sources [lrange $argv 2 end]
file mkdir $out_dir

source flow/common/platform.tcl
set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------
read_liberty {*}$slow_libs
read_lef $tech_lef {*}$cell_lefs
set_dont_use $synth_dont_use_cells

set overrides {}
if {$flowlet_entries ne "rtl"} {
    set overrides [list -parameter FLOWLET_ENTRIES=$flowlet_entries]
}
read_rtl -top xbar_tile {*}$overrides {*}$sources

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# Registers keep their names and are never joined or dropped as constant,
# so that the netlist pairs with the RTL register for register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set MODE func
read_sdc -read_dir /opt/signoff constraints/xbar_tile.sdc

# Port budgets count from the registers' clock, as after the tree. Without
# a latency gatesyn would take its tree estimate off every output budget.
set_clock_latency 0 [get_clocks clk]

# An always-enabled clock gate is removed unless it is held.
set_dont_touch [get_cells -quiet *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/synth_stages

write_netlist $out_dir/synth.v
file copy -force constraints/xbar_tile.sdc $out_dir/synth.sdc

report_results                   > $out_dir/synth_results.rpt
report_cell_usage -flat          > $out_dir/synth_cells.rpt
report_design_area               > $out_dir/synth_area.rpt
report_checks -path_count 20     > $out_dir/synth_timing.rpt
report_estimate                  > $out_dir/synth_estimate.rpt
report_self_check                > $out_dir/synth_self_check.rpt
