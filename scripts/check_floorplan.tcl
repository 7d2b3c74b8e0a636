# Floorplan and scan check
#
# Run: openroad -no_init -exit scripts/check_floorplan.tcl
# with PLACED_ODB set to the placed database. FLOORPLAN_ODB (default 2_floorplan.odb beside it) gives the
# utilization at floorplan, and FLOW_CONFIG (default flow/config.mk) the flow's routing settings.

set placed_odb $::env(PLACED_ODB)
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) \
    : [file join [file dirname $placed_odb] 2_floorplan.odb]}]
set flow_config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

set failures 0
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: ok    $name: $detail"
    } else {
        puts "check_floorplan: FAIL  $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box corners} {
    lassign $corners x_min y_min x_max y_max
    return [expr {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max}]
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Measure utilization at floorplan
puts "check_floorplan: reading $floorplan_odb"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
}
set core_box [$floorplan_block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]
check utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.2f%% at floorplan (53 +- 1)" $utilization]
odb::dbDatabase_destroy $floorplan_db

# Read the placed database
puts "check_floorplan: reading $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Core outline
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - 2.0) <= 0.02}] [format "core %.2f x %.2f um, %.3f:1, long edge north" \
    $core_width $core_height $aspect]

# Macros: orientation, grid, keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lsort -index 0 $macros]
check macro_count [expr {[llength $macros] == 6}] "[llength $macros] SRAM macros"

# Pins face: window SRAMs east, first CTU SRAM west to the array, second east to the channel, field SRAMs west
set expected_side [dict create fakeram7_64x256 {east east} fakeram_256x128 {west east} fakeram_256x64 {west west}]
set seen [dict create]
set grid [$tech getManufacturingGrid]
set halo 2.0
set macro_top 0.0
foreach entry $macros {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    set index [expr {[dict exists $seen $master] ? [dict get $seen $master] : 0}]
    dict set seen $master [expr {$index + 1}]
    set box [$inst getBBox]
    set macro_top [expr {max($macro_top, [microns [$box yMax]])}]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
    }
    set side [expr {$pin_x / $pins > $center ? "east" : "west"}]
    set want [lindex [dict get $expected_side $master] $index]
    check "orientation [lindex $entry 0]" [expr {$side eq $want}] \
        "$master [$inst getOrient], pins face $side (planned $want)"
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] \
        && [$box yMax] <= [$core yMax]}]
    check "legal [lindex $entry 0]" [expr {$on_grid && $inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "[$inst getPlacementStatus], in the core and on the manufacturing grid"

    # No row and no standard cell within the halo
    set reach [expr {int($halo * [$block getDbUnitsPerMicron]) - 1}]
    set keep_out [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    set intruders 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep_out]} {
            incr intruders
        }
    }
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] && [overlaps [$other getBBox] $keep_out]} {
            incr intruders
        }
    }
    check "keep-out [lindex $entry 0]" [expr {$intruders == 0}] "$intruders rows or cells within $halo um"
}
set strip [expr {[microns [$core yMax]] - $macro_top}]
check north_strip [expr {$strip >= 10.0}] [format "%.2f um free of macros under the north edge" $strip]

# Taps in every row
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} \
        || [string match TAPCELL* [[$inst getMaster] getName]]} {
        dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set bare 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set found 0
    if {[dict exists $taps [$row_box yMin]]} {
        foreach x [dict get $taps [$row_box yMin]] {
            if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr bare
    }
}
check taps [expr {$bare == 0}] "[llength [$block getRows]] rows, $bare without a tap"

# North pins in the neighbour's order, LSB west
set north {}
lappend north {*}[bus_bits win_row_data 256] win_row_valid win_row_ready
lappend north {*}[bus_bits win_req_data 48] win_req_valid win_req_ready
lappend north {*}[bus_bits ctu_data 128] ctu_valid ctu_ready
lappend north {*}[bus_bits fld_data 64] fld_valid fld_ready
lappend north {*}[bus_bits hop_data 64] hop_valid hop_ready
set previous -1
set misplaced {}
foreach name $north {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name (missing)"
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMax] != [$die yMax]} {
        lappend misplaced "$name (not on the north edge)"
    } elseif {$x <= $previous} {
        lappend misplaced "$name (out of order)"
    }
    set previous $x
}
check north_pins [expr {[llength $misplaced] == 0}] \
    "[llength $north] pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# West pins
set west_count 0
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(clk|axi_clk|rst_n|axi_rst_n|s_axi_.*|scan_.*)$} $name]} continue
    incr west_count
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin_box xMin] != [$die xMin]} {
        lappend misplaced $name
    }
}
check west_pins [expr {[llength $misplaced] == 0 && $west_count > 0}] \
    "$west_count pins, [llength $misplaced] off the west edge [lrange $misplaced 0 4]"

# Routing layers: settings, pins and supply wires
set config_text [read [open $flow_config]]
set max_layer [expr {[regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> value] ? $value : "unset"}]
check max_routing_layer [expr {$max_layer eq "M7"}] "MAX_ROUTING_LAYER = $max_layer in $flow_config"
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] in {M8 M9}} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            if {![$wire_box isVia] && [[$wire_box getTechLayer] getName] in {M8 M9}} {
                lappend high "supply [$net getName]"
                break
            }
        }
    }
}
check top_layers [expr {[llength $high] == 0}] "[llength $high] pins or wires on M8 or M9 [lrange $high 0 4]"

# Scan registers
set registers 0
set scan_registers 0
set loose 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name] || [regexp {^D[HL]Lx} $name]} continue
    incr registers
    if {[string match SDF* $name]} {
        incr scan_registers
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [$enable getSigType] in {POWER GROUND}} {
            incr loose
        }
    }
}
check scan_registers [expr {$registers > 0 && $scan_registers == $registers && $loose == 0}] \
    "$scan_registers scan registers of $registers, $loose with SE unconnected"

if {$failures} {
    puts "check_floorplan: FAIL ($failures checks failed)"
    exit 1
}
puts "check_floorplan: PASS"
