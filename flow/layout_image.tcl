# Layout picture
#
# Run: IMAGE_ODB=... IMAGE_FILE=....png openroad -no_init -no_splash -exit flow/layout_image.tcl

if {![info exists ::layout_image_drawing]} {
    # Read the database, then draw from inside the viewer
    read_db $::env(IMAGE_ODB)
    set ::layout_image_drawing 1
    gui::show "source [file normalize [info script]]" false
} else {
    # Show cells, macros, pins and the M4 to M7 grid
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible true
    foreach layer {M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
    save_image -width $width $::env(IMAGE_FILE)
    puts "layout_image: wrote $::env(IMAGE_FILE)"
}
