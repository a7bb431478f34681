# Picture of the placed layout

source flow/settings.tcl
source flow/views.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Hide the supply straps so that the macros and cells show
save_image -width $::env(IMAGE_WIDTH) -display_option {Layers/TopMetal1 false} $::env(IMAGE_FILE)
