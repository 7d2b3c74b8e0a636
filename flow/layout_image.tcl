# Layout picture
#
# Run: IMAGE_ODB=... IMAGE_FILE=....png openroad -no_init -no_splash -exit flow/layout_image.tcl
# Optional: IMAGE_AREA="x0 y0 x1 y1" in um for a part of the block, IMAGE_LAYERS="M2 M3 M4" for the layers shown,
# IMAGE_NETS="net1 net2" for nets drawn highlighted over the rest

if {![info exists ::layout_image_drawing]} {
    # Read the database, then draw from inside the viewer
    read_db $::env(IMAGE_ODB)
    set ::layout_image_drawing 1
    gui::show "source [file normalize [info script]]" false
} else {
    # Show cells, macros, pins and the M4 to M7 grid, or the layers asked for
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible true
    set layers [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : {M4 M5 M6 M7}}]
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    if {[info exists ::env(IMAGE_NETS)]} {
        foreach net $::env(IMAGE_NETS) {
            select -type Net -name $net -highlight 0
        }
    }
    set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
    if {[info exists ::env(IMAGE_AREA)]} {
        save_image -area $::env(IMAGE_AREA) -width $width $::env(IMAGE_FILE)
    } else {
        save_image -width $width $::env(IMAGE_FILE)
    }
    puts "layout_image: wrote $::env(IMAGE_FILE)"
}
