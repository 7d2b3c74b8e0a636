# Procedures shared by the ECO scripts

# Print a failure and stop
# Every message starts with ::eco_prefix (eco1, eco2), which the script sets before it sources this file. The
# router's marker report is named after it too.
proc fail_now {message} {
    puts "$::eco_prefix: FAIL $message"
    exit 1
}

# Read a setting from the environment, or take its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# List the Liberty files of one Vt flavour at one process corner
proc library_files {tag process} {
    global library_dir
    set files {}
    # Take the same library releases as the platform, because some groups ship two
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set found [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${tag}_${process}_nldm_$release.lib*]]
        if {[llength $found] != 1} {
            fail_now "expected one $group $tag $process library, found [llength $found]"
        }
        lappend files [lindex $found 0]
    }
    return $files
}

# Convert a time property in the Liberty's units to ps
proc to_ps {value} {
    if {$value eq "" || $value eq "INF"} {
        return 1e9
    }
    return [expr {$value * [sta::unit_scale time] * 1e12}]
}

# Measure a net's routing: wire length in um on each metal layer and via count on each cut layer
proc wire_by_layer {net} {
    set wire [$net getWire]
    set lengths [dict create]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                        dict incr lengths [$layer getName]
                        break
                    }
                }
            } else {
                set layer [[$path_shape cget -layer] getName]
                set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
                dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
            }
        }
    }
    return $lengths
}
proc format_layers {lengths} {
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
        set value [dict get $lengths $layer]
        lappend text [expr {[string match V* $layer] ? "$layer $value" : [format "%s %.2f" $layer $value]}]
    }
    return [expr {[llength $text] ? [join $text ", "] : "no wire"}]
}

# Trace a clock pin back through buffers and inverters to its port; a clock gate on the way gives ""
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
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

# Measure places in database units: a cell's center and the Manhattan distance between two points
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Record the routing of a net that the change touches, before it changes
proc note_changed {net} {
    global changed_nets dirty
    set name [$net getName]
    if {![dict exists $changed_nets $name]} {
        dict set changed_nets $name [wire_by_layer $net]
    }
    if {$name ni $dirty} {
        lappend dirty $name
    }
}

# Route only the changed nets, with every other wire held
# The global route gives guides to the nets that the change touched, and their old wires go. Every other net is held
# as fixed shapes, so the detailed router routes the changed nets alone.
proc route_changed {label} {
    global dirty block out_dir changed_nets new_nets
    foreach name $dirty {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set dirty {}
    global_route -end_incremental -allow_congestion
    reset_pin_access
    set held [hold_released_nets [concat [dict keys $changed_nets] $new_nets]]
    set report [file join $out_dir ${::eco_prefix}_${label}_drc.rpt]
    detailed_route -verbose 1 -output_drc $report
    set markers [drt::detailed_route_num_drvs]
    release_held_nets $held
    return [count_markers $label $report $markers]
}

# Drop the stored pin access, so that the router finds it again for every cell
# Recovery swapped masters, which leaves those cells without access next to cells that keep the flow's, and the
# router fails when it writes access back into such a mixed store.
proc reset_pin_access {} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index < 16} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

# Hold every released net as fixed shapes while the router works
# Each net becomes special for the route, with a copy of its wire as special wiring. The router takes special nets
# as obstacles only and neither reroutes them nor looks for access to their pins. Read as its own, the released
# wiring gets markers in the router's first pass (113 on the recovered database with no change made), which its later
# passes then rip up, and they stop on pins that have no access. Segments are copied as stripes,
# whose ends the router does not extend. Their own wires are detached for the route and attached again after it,
# because a route with them attached left those nets without wires. Their global-route guides, which only a
# reroute would use, are dropped.
set held_wires [dict create]
proc hold_released_nets {own} {
    set block [ord::get_db_block]
    set held {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $own} continue
        $net setSpecial
        $net clearGuides
        lappend held $net
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        dict set ::held_wires [$net getName] $wire
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set point [$path_shape cget -point]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] \
                        [$shape yMax] STRIPE
                }
            }
        }
        $wire detach
    }
    puts "$::eco_prefix: [llength $held] released nets held as fixed shapes"
    return $held
}
proc release_held_nets {held} {
    foreach net $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[dict exists $::held_wires [$net getName]]} {
            if {[$net getWire] ne "NULL"} {
                fail_now "the router wired the held net [$net getName]"
            }
            [dict get $::held_wires [$net getName]] attach $net
        }
    }
    set ::held_wires [dict create]
}

# Count the router's markers on the change's nets and cells, apart from any elsewhere
proc count_markers {label report markers} {
    global changed_nets new_nets added
    if {![file exists $report]} {
        fail_now "$label: the router wrote no marker report $report"
    }
    set own [concat [dict keys $changed_nets] $new_nets]
    foreach inst $added {
        lappend own [$inst getName]
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set total 0
    set ours 0
    foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        incr total
        set sources [lindex [regexp -inline -line {srcs:(.*)$} $block] 1]
        foreach source $sources {
            regsub {^(net|inst|iterm|bterm|pin):} $source {} name
            set name [lindex [split $name /] 0]
            if {$name in $own} {
                incr ours
                puts "$::eco_prefix: $label: marker on the change:\
                    [string trim [lindex [split $block \n] 0]] [string trim $sources]"
                break
            }
        }
    }
    if {$total != $markers} {
        fail_now "$label: the router counts $markers markers, its report holds $total"
    }
    puts "$::eco_prefix: $label: the detailed router leaves $ours violations on the change's nets and cells,\
        and marks [expr {$total - $ours}] places on nets that the change leaves alone"
    return $ours
}

# Extract and read the parasitics for each corner
proc extract {} {
    global platform_dir out_dir
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set spef [file join $out_dir 6_final.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Take the block's worst setup at SS, worst hold at FF and its slew and capacitance violation counts
proc block_figures {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [dict create \
        setup [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
        hold [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}
