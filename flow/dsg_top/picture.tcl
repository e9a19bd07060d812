# Picture of the top from its DEF, without the supply grid and the taps.
# The top's cells show only at twice the width of the tile's picture.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

set view {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $::image_width $::env(IMAGE_FILE)
}
gui::show $view false
