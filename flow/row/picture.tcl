# ============================================================================
# picture.tcl : image of a row DEF for the run records
# ============================================================================

source flow/row/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_lef $tile_lef
read_def $::env(ROW_PICTURE_DEF)

# Cells and macros over the pins; no straps or tracks
set options {}
foreach {control value} {
    Layers/M7 false Layers/M8 false Layers/M9 false Layers/M6 false Layers/M5 false
    Nets/Power false Nets/Ground false Tracks/Pref false Tracks/Non\ Pref false
    Misc/Instances/Names false
} {
    lappend options -display_option [list $control $value]
}
save_image -width $::env(ROW_PICTURE_WIDTH) {*}$options $::env(ROW_PICTURE_PNG)
