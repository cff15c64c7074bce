# ============================================================================
# platform.tcl : ASAP7 libraries, views and layers
# ============================================================================

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# The constraints take the core period from PERIOD_PS. Synthesis and layout
# close at the 1.0 GHz grade, which also meets 900 MHz on the same layout.
# A session that times the 900 MHz grade sets GRADE_PERIOD_PS to 1111.
if {![info exists ::PERIOD_PS]} {
    set ::PERIOD_PS [expr {[info exists ::env(GRADE_PERIOD_PS)] ? $::env(GRADE_PERIOD_PS) : 1000}]
}

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# RVT and LVT, RVT read first. SLVT comes in only where a run needs it
# (TILE_VT="R L SL"), and then for at most a quarter of the instances.
set vt_flavours {R L}
if {[info exists ::env(TILE_VT)] && $::env(TILE_VT) ne ""} {
    set vt_flavours $::env(TILE_VT)
}

# The tile's timing ECO may swap cells of missed paths to SLVT, so sessions
# on the final layout call read_final_flavours before reading any view.
proc read_final_flavours {} {
    global vt_flavours slow_libs typical_libs fast_libs cell_lefs lef_dir filler_cells
    if {"SL" ni $vt_flavours} {
        lappend vt_flavours SL
    }
    set filler_cells [flavour_fillers]
    set slow_libs    [corner_libs SS]
    set typical_libs [corner_libs TT]
    set fast_libs    [corner_libs FF]
    set cell_lefs [lmap vt $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
}

proc flavour_fillers {} {
    global vt_flavours
    set cells {}
    foreach vt $vt_flavours {
        foreach cell {FILLER FILLERxp5 DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
            lappend cells ${cell}_ASAP7_75t_$vt
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
proc corner_libs {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        set tag [dict get {R RVT L LVT SL SLVT} $vt]
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $files
}
set slow_libs    [corner_libs SS]
set typical_libs [corner_libs TT]
set fast_libs    [corner_libs FF]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set setrc_tcl $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------
# The platform's small drives (xp, x1p) crowd the pins. DFFHQx4 and the
# falling-edge flops have no scan twin.
set dont_use_common {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFL*_ASAP7* SDFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
}

# Layout adds no clock gates of its own.
set dont_use_cells [concat $dont_use_common {ICG*_ASAP7*}]

# Synthesis maps every flop to DFFHQNx1, which the scan swap turns into
# SDFHx1. Scan flops come in only by the swap.
set synth_dont_use_cells [concat $dont_use_common {DFFHQNx2_ASAP7* DFFHQNx3_ASAP7* SDF*_ASAP7*}]

set site_name   asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
