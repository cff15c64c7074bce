# ============================================================================
# row_checks_bad.tcl : placed row with one fault for each stage check
# ============================================================================
# CHECK_FAULT names the fault: unmatched, unconstrained, supply or macro.

source flow/row/settings.tcl
source flow/common/stage.tcl
source flow/row/open.tcl

open_row_stage $placed_db
set block [ord::get_db_block]

switch $::env(CHECK_FAULT) {
    unmatched {
        set sdc_file tests/cases/row_unmatched.sdc
        read_row_timing
    }
    unconstrained {
        set sdc_file tests/cases/row_unconstrained.sdc
        read_row_timing
        check_row_constraints $report_dir/check_setup_bad.rpt
    }
    supply {
        set sram [lindex [srams] 0]
        [$sram findITerm VDD] disconnect
        check_supplies {VDD VSS}
    }
    macro {
        set tile [lindex [tiles] 3]
        $tile setPlacementStatus PLACED
        $tile setOrient MX
        check_macros $macro_orientations
    }
}
puts "no fault found"
