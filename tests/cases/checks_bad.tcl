# ============================================================================
# checks_bad.tcl : placed tile with one fault for each stage check
# ============================================================================
# CHECK_FAULT names the fault: unmatched, unconstrained, supply or macro.

source flow/tile/settings.tcl
source flow/common/stage.tcl

open_stage $placed_db
set block [ord::get_db_block]

switch $::env(CHECK_FAULT) {
    unmatched {
        set sdc_file tests/cases/tile_unmatched.sdc
        read_timing
    }
    unconstrained {
        set sdc_file tests/cases/tile_unconstrained.sdc
        read_timing
        check_constraints $report_dir/check_setup_bad.rpt
    }
    supply {
        set inst [lindex [$block getInsts] 0]
        [$inst findITerm VDD] disconnect
        check_supplies {VDD VSS}
    }
    macro {
        read_lef $lef_dir/fakeregfile_128x64.lef
        set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_128x64] bad_macro]
        $macro setOrient R90
        $macro setLocation 0 0
        $macro setPlacementStatus PLACED
        check_macros {R0 MX MY R180}
    }
}
puts "no fault found"
