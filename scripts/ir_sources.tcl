# IR feed points at the top's M8 crossings
#
# Run: SOURCES_ODB=... SOURCES_FILE=signoff/mistley_tme.sources.toml openroad -no_init -no_splash -exit scripts/ir_sources.tcl
#
# The top's M8 straps cross the block every 12.96 um for each rail, VDD first at 3.24 um above the die's lower edge
# and VSS 6.48 um above each VDD strap (the integration notes, section Power). Each crossing with an M7 strap of the
# same rail is one feed point.

set pitch 12.96
set first {VDD 3.24 VSS 9.72}

read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set lines {}
lappend lines "# IR feed points, written by scripts/ir_sources.tcl from the placed database; do not edit by hand"
lappend lines "\[power\]"
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        error "ir_sources: no net $rail"
    }

    # Collect the rail's M7 straps
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
        }
    }
    if {[llength $straps] == 0} {
        error "ir_sources: $rail has no M7 straps"
    }

    # Put a point at every crossing
    set points {}
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        for {set y [dict get $first $rail]} {$y <= $top} {set y [expr {$y + $pitch}]} {
            if {$y >= $bottom} {
                lappend points [format {["M7", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts "ir_sources: $rail has [llength $straps] M7 straps and [llength $points] feed points"
    lappend lines "sources.$rail = \[\n    [join $points ",\n    "],\n\]"
}

set file [open $::env(SOURCES_FILE) w]
puts $file [join $lines "\n"]
close $file
puts "ir_sources: wrote $::env(SOURCES_FILE)"
