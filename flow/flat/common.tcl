# ============================================================================
# common.tcl : inputs of the flat timing and drop sessions
# ============================================================================

# The final layouts may hold SLVT cells, so every flavour is read.
set vt_flavours {R L SL}
set cell_lefs [lmap vt $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_stage "$name is not set"
    }
    return $::env($name)
}

proc existing {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail_stage "missing or empty input $path"
    }
    return $path
}

# First digits of an input's checksum and its time, so that a verdict can
# tell whether an input changed between sessions
proc stamp {path} {
    set sum [lindex [exec sha256sum $path] 0]
    format "%s@%s" [string range $sum 0 11] [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%S -gmt 1]
}
