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

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
if {[info exists ::env(ROW_PICTURE_LAYERS)]} {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(ROW_PICTURE_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
    }
}
save_image -width $::env(ROW_PICTURE_WIDTH) $::env(ROW_PICTURE_PNG)
