# Picture of a layout from its DEF, without the supply grid and the taps
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]

set view {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    if {[info exists ::env(HIGHLIGHT_CELLS)]} {
        gui::set_display_controls "Nets/*" visible false
        select -type Inst -name $::env(HIGHLIGHT_CELLS) -highlight 0
    }
    if {[info exists ::env(HIGHLIGHT_USED)]} {
        set block [ord::get_db_block]
        foreach name $::env(HIGHLIGHT_USED) {
            set box [[$block findInst $name] getBBox]
            gui::add_label [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] "X" center red 14
        }
    }
    save_image -width $::image_width $::env(IMAGE_FILE)
}
gui::show $view false
