# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs of one kind by master, in name order (slot 0 first)
proc srams_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set found [lsort -index 0 $found]
    if {[llength $found] != 2} {
        error "macros: expected two $master_name, found [llength $found]"
    }
    return $found
}

# Put a macro with its lower-left corner at x y
# x stays on the site grid. y is a multiple of the M4 pitch, so the macro's M4 pins sit on tracks in either
# orientation.
proc put_macro {entry x y orientation} {
    set site 0.054
    set m4_pitch 0.048
    set x [expr {round($x / $site) * $site}]
    set y [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]
    place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orientation -exact
    puts [format "macros: %-28s %-4s at %.3f %.3f" [lindex $entry 0] $orientation $x $y]
}

proc macro_size {entry} {
    set master [[lindex $entry 1] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set windows [srams_of fakeram7_64x256]
set ctus [srams_of fakeram_256x128]
set fields [srams_of fakeram_256x64]

# Leave one M4 pitch between stacked SRAMs
# The upper macro's lowest pins sit 48 nm above its edge, and the lower macro's M4 obstruction is wide metal, which
# needs 72 nm. Abutted, the router could not reach those pins without a spacing violation.
set stack_gap 0.048

# Window SRAMs: a column 14 um off the west edge, pins facing east
set column_x [expr {$core_lx + 14.0}]
lassign [macro_size [lindex $windows 0]] window_width window_height
put_macro [lindex $windows 0] $column_x $core_ly MY
put_macro [lindex $windows 1] $column_x [expr {$core_ly + $window_height + $stack_gap}] MY

# Field SRAMs: flush with the east edge, pins facing west into the channel
lassign [macro_size [lindex $fields 0]] field_width field_height
set field_x [expr {floor(($core_ux - $field_width) / 0.054) * 0.054}]
put_macro [lindex $fields 0] $field_x $core_ly R0
put_macro [lindex $fields 1] $field_x [expr {$core_ly + $field_height + $stack_gap}] R0

# CTU SRAMs: back to back west of the channel, CTU0 facing the array, CTU1 facing the field SRAMs
set channel 20.0
lassign [macro_size [lindex $ctus 0]] ctu_width ctu_height
set ctu1_x [expr {$field_x - $channel - $ctu_width}]
put_macro [lindex $ctus 1] $ctu1_x $core_ly MY
put_macro [lindex $ctus 0] [expr {$ctu1_x - $ctu_width}] $core_ly R0

# Check the macro-free strip under the north edge
set top 0.0
foreach entry [concat $windows $ctus $fields] {
    set box [[lindex $entry 1] getBBox]
    set top [expr {max($top, double([$box yMax]) / $dbu)}]
    [lindex $entry 1] setPlacementStatus FIRM
}
set strip [expr {$core_uy - $top}]
puts [format "macros: north strip %.2f um deep" $strip]
if {$strip < 10.0} {
    error "macros: the north strip is only $strip um deep, too little for the port registers"
}
