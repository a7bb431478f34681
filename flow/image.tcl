# Picture of the placed layout

source flow/settings.tcl
source flow/views.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
