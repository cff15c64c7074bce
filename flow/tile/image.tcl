# ============================================================================
# image.tcl : picture of the routed tile from its DEF
# ============================================================================

source flow/tile/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $final_def

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
save_image -resolution 0.25 $report_dir/layout.png
