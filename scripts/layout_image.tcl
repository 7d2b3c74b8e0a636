# Layout picture

# Load the database, then draw it once the viewer is up
if {![info exists ::layout_image_drawing]} {
    set ::layout_image_drawing 1
    read_db $::env(IMAGE_ODB)
    gui::show "source [info script]" false
} else {
    # Show cells, macros, pins and the grid
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible true
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
}
