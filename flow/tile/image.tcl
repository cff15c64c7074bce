# ============================================================================
# image.tcl : picture of the routed tile from its DEF
# ============================================================================

source flow/tile/settings.tcl
read_final_flavours

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $final_def

# Signal wires over the cells; the rails and straps would hide them.
save_image -resolution 0.3 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $report_dir/layout.png
