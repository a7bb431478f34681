# Picture of the placed layout

source flow/settings.tcl
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [list $sample_macro $accum_macro] {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Show cells and macros, hide the grid's vias and the routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*Via*" visible false
gui::set_display_controls "Layers/Metal1" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
