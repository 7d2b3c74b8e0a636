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

# Scan chains
# Cells are told apart by the kit's names: SDF scan registers, DLL and DHL latches, and BUF, HB, INV and CKINV
# repeaters, which repair may put on any net.
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[regexp {^(BUF|HB)} $name]} {
        return buffer
    }
    return ""
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Find the clock port that drives a clock pin, through repeaters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set kind [repeater_kind $driver]
        if {$kind eq ""} {
            break
        }
        if {$kind eq "inverter"} {
            incr inversions
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
                set net [$pin getNet]
            }
        }
    }
    return ""
}

# List the scan inputs, lockup latch inputs and scan ports that a net reaches through repeaters
# Each hit is {kind object inversions}.
proc scan_loads {net} {
    set hits {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend hits [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend hits [list register $inst $inversions]
            } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
                lappend hits [list latch $inst $inversions]
            } elseif {[repeater_kind $inst] ne ""} {
                set output [repeater_output $inst]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + ([repeater_kind $inst] eq "inverter")}]]
                }
            }
        }
    }
    return $hits
}

set chain_count 8
set on_chain [dict create]
set lengths {}
set broken {}
set crossings 0
set bad_crossings {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set latches {}
    set inversions 0
    set launch ""
    set problem ""
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "open net after [expr {$launch eq "" ? "scan_in" : [$launch getName]}]"
            break
        }
        set hits [scan_loads $net]
        if {[llength $hits] != 1} {
            set problem "[llength $hits] scan loads on [$net getName]"
            break
        }
        lassign [lindex $hits 0] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                set problem "ends at [$object getName]"
            }
            break
        }
        if {$kind eq "latch"} {
            lappend latches $object
            set net [[$object findITerm Q] getNet]
            continue
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            set problem "$name is already on chain [dict get $on_chain $name]"
            break
        }
        dict set on_chain $name $chain
        incr length
        incr inversions

        # Check a change of clock domain against the latches passed since the last register
        set domain [clock_port [$object findITerm CLK]]
        if {$launch ne ""} {
            set launch_domain [clock_port [$launch findITerm CLK]]
            if {$domain eq "" || $launch_domain eq ""} {
                lappend bad_crossings "$name (clock not traced)"
            } elseif {[lindex $domain 0] ne [lindex $launch_domain 0]} {
                incr crossings
                set latch [lindex $latches 0]
                if {[llength $latches] != 1} {
                    lappend bad_crossings "[$launch getName] to $name through [llength $latches] latches"
                } else {
                    # A lockup after a rising-edge register must be open while its clock is low
                    set latch_domain [clock_port [$latch findITerm CLK]]
                    set low_open [expr {[string match DLL* [[$latch getMaster] getName]] != [lindex $latch_domain 1]}]
                    set box [$latch getBBox]
                    set launch_box [$launch getBBox]
                    set distance [microns [expr {abs([$box xMin] - [$launch_box xMin]) \
                        + abs([$box yMin] - [$launch_box yMin])}]]
                    if {[lindex $latch_domain 0] ne [lindex $launch_domain 0] || !$low_open || $distance > 10.0} {
                        lappend bad_crossings [format "%s (%s on %s, %.1f um from %s)" [$latch getName] \
                            [[$latch getMaster] getName] [lindex $latch_domain 0] $distance [$launch getName]]
                    }
                }
            }
        }
        set latches {}
        set launch $object
        set net [[$object findITerm QN] getNet]
    }
    if {$problem ne ""} {
        lappend broken "chain $chain: $problem"
    } else {
        set sense [expr {$inversions % 2 ? "inverting" : "not inverting"}]
        puts "check_floorplan: chain $chain: $length scan registers, $sense"
    }
    lappend lengths $length
}
check scan_chains [expr {[llength $broken] == 0}] \
    "$chain_count chains from scan_in to scan_out, [llength $broken] broken [lrange $broken 0 2]"
check chain_cover [expr {[dict size $on_chain] == $scan_registers && $scan_registers > 0}] \
    "[dict size $on_chain] of $scan_registers scan registers on a chain"
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
set spread [expr {$mean > 0 ? 100.0 * max(abs([tcl::mathfunc::max {*}$lengths] - $mean), \
    abs([tcl::mathfunc::min {*}$lengths] - $mean)) / $mean : 100.0}]
check chain_balance [expr {$mean > 0 && $spread <= 5.0}] \
    [format "lengths %s, %.1f%% from the mean of %.1f (5%% allowed)" [join $lengths /] $spread $mean]
check lockup_latches [expr {[llength $bad_crossings] == 0}] \
    "$crossings domain changes, [llength $bad_crossings] without a lockup latch next to the launching register\
    [lrange $bad_crossings 0 2]"

if {$failures} {
    puts "check_floorplan: FAIL ($failures checks failed)"
    exit 1
}
puts "check_floorplan: PASS"
