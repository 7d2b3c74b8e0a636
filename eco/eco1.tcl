# Change 1 ECO on the recovered database

# Take the shared procedures, whose messages start with eco1
set ::eco_prefix eco1
set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root eco eco_common.tcl]

foreach name {ECO_START_ODB ECO_PATCH ECO_OUT_DIR} {
    if {[setting $name ""] eq ""} {
        fail_now "set $name"
    }
}
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform_dir [file join $flow_home platforms asap7]
set library_dir [file join $platform_dir lib NLDM]
set start_odb $::env(ECO_START_ODB)
set start_spef [setting ECO_START_SPEF "[file rootname $start_odb].spef"]
set patch_file $::env(ECO_PATCH)
set out_dir $::env(ECO_OUT_DIR)
set hold_margin_ps [setting ECO_HOLD_MARGIN_PS 10]
set setup_margin_ps [setting ECO_SETUP_MARGIN_PS 15]
set started [clock seconds]
foreach file [list $start_odb $start_spef $patch_file] {
    if {![file exists $file]} {
        fail_now "no file $file"
    }
}

# Read the patch netlist
# Instances are taken from the one module, one statement each. A net declared as a wire is new; every other net
# must exist in the database. An instance that exists already keeps its master and only moves the pins named.
proc read_patch {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    if {![regexp {module\s+\w+\s*\(([^)]*)\)\s*;(.*)endmodule} $text -> ports body]} {
        fail_now "$file holds no module"
    }
    set patch [dict create ports {} wires {} cells {}]
    foreach port [split $ports ","] {
        set port [string trim [regsub {^\s*(input|output)\s+} $port ""]]
        if {$port ne ""} {
            dict lappend patch ports [string trimleft $port "\\"]
        }
    }
    foreach statement [split $body ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq ""} continue
        if {[regexp {^(input|output|wire) (.*)$} $statement -> kind names]} {
            foreach name [split $names ","] {
                set name [string trim $name]
                set name [expr {[string index $name 0] eq "\\" ? [string range $name 1 end] : $name}]
                dict lappend patch [expr {$kind eq "wire" ? "wires" : "ports"}] $name
            }
            continue
        }
        if {![regexp {^(\S+) (\\\S+|\w+) ?\((.*)\)$} $statement -> master name pins]} {
            fail_now "cannot read the patch statement '$statement'"
        }
        if {[string index $name 0] eq "\\"} {
            set name [string range $name 1 end]
        }
        set connections {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)} $pins] {
            if {[string index $net 0] eq "\\"} {
                set net [string range $net 1 end]
            }
            dict set connections $pin $net
        }
        dict lappend patch cells [list $name $master $connections]
    }
    return $patch
}

puts "eco1: reading the patch $patch_file"
set patch [read_patch $patch_file]
puts "eco1: [llength [dict get $patch cells]] cells, [llength [dict get $patch wires]] new nets,\
    [llength [dict get $patch ports]] nets of the database"

# Read the routed database
puts "eco1: reading $start_odb"
read_db $start_odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Check every tapped net, instance and master before anything changes
# The clock and scan pins of the new register are named by their ports; the script joins them to the tree and a
# chain below.
set problems {}
set new_nets [dict get $patch wires]
set tapped {}
set new_cells {}
set moved_cells {}
set clock_ports {}
foreach cell [dict get $patch cells] {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        lappend problems "master $master_name of $name does not exist"
        continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        if {[[$inst getMaster] getName] ne $master_name} {
            lappend problems "$name exists as a [[$inst getMaster] getName], not a $master_name"
        }
        lappend moved_cells $cell
    } else {
        lappend new_cells $cell
    }
    dict for {pin net} $connections {
        if {[$master findMTerm $pin] eq "NULL"} {
            lappend problems "$master_name has no pin $pin"
        }
        if {$net in $new_nets} continue
        if {[$master isSequential] && $pin eq "CLK"} {
            if {[$block findBTerm $net] eq "NULL"} {
                lappend problems "the clock $net of $name is no port of the block"
            }
            lappend clock_ports $net
            continue
        }
        if {[$block findNet $net] eq "NULL"} {
            lappend problems "net $net ($name/$pin) does not exist in the database"
        } elseif {$net ni $tapped} {
            lappend tapped $net
        }
    }
}
foreach net $new_nets {
    if {[$block findNet $net] ne "NULL"} {
        lappend problems "new net $net exists already"
    }
}
foreach net [dict get $patch ports] {
    if {$net ni $tapped && $net ni $clock_ports} {
        lappend problems "port $net of the patch is used by no cell"
    }
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "eco1: $problem"
    }
    fail_now "the patch does not fit the database ([llength $problems] problems), nothing was changed"
}
puts "eco1: every tapped net exists: [join [lsort $tapped] {, }]"
if {[setting ECO_CHECK_ONLY 0]} {
    puts "eco1: patch checked"
    exit 0
}

# Read the Liberty of the setup and hold corners, the constraints on the built tree and the start's parasitics
set suffix_of {SLVT SL LVT L RVT R SRAM SRAM}
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach tag {SLVT LVT RVT SRAM} {
        foreach file [library_files $tag $process] {
            read_liberty -corner $corner $file
        }
    }
    foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner [file join $library_dir $sram.lib]
    }
}
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc [file join $project_root constraints func.sdc]
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}

# Report a net's worst setup slack at SS in ps
proc net_setup_slack {net_name} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] ne "output"} continue
        set worst [expr {min($worst, [to_ps [get_property $pin slack_max]])}]
    }
    return $worst
}

# Refuse a tap on a net with little setup slack unless the patch loads it through buffers alone
set tap_slack_ps [setting ECO_TAP_SLACK_PS 60]
set tight {}
foreach net $tapped {
    set slack [net_setup_slack $net]
    set loads {}
    foreach cell $new_cells {
        lassign $cell name master_name connections
        if {$net in [dict values $connections]} {
            lappend loads $master_name
        }
    }
    puts [format "eco1: tapped net %s: worst setup slack at SS %s, new loads %s" $net \
        [expr {$slack >= 1e9 ? "none (unconstrained)" : [format "%.1f ps" $slack]}] [join $loads {, }]]
    if {$slack < $tap_slack_ps && [llength [lsearch -all -inline -not $loads BUF*]]} {
        lappend tight $net
    }
}
if {[llength $tight]} {
    fail_now "tapped nets with less than $tap_slack_ps ps of setup slack and loads other than buffers: [join $tight {, }]"
}

# Record the routing of every net that the change touches, before it changes
set changed_nets [dict create]
set dirty {}
foreach name $tapped {
    note_changed [$block findNet $name]
}

# Start the incremental global route, so that it follows every net that the change touches
# The change's nets are short and local, so they route on M2 to M4 and leave M5 to M7 as released. Given M7, the
# router put 13 um of one new net and parts of two changed nets on M5.
set top_layer [setting ECO_TOP_LAYER M4]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -start_incremental

# Add the new cells and nets, and move the pins of existing cells
foreach name $new_nets {
    odb::dbNet_create $block $name
    lappend dirty $name
}
set register ""
set added {}
foreach cell $new_cells {
    lassign $cell name master_name connections
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend added $inst
    if {[[$inst getMaster] isSequential]} {
        if {$register ne ""} {
            fail_now "the patch holds more than one register"
        }
        set register $inst
        set register_clock [dict get $connections CLK]
        dict unset connections CLK
    }
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect [$block findNet $net]
    }
}
foreach cell $moved_cells {
    lassign $cell name master_name connections
    set inst [$block findInst $name]
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            note_changed $old
            puts "eco1: $name/$pin moves from [$old getName] to $net"
            $iterm disconnect
        }
        $iterm connect [$block findNet $net]
    }
}
if {$register eq ""} {
    fail_now "the patch holds no register"
}
global_connect

# Place each new cell where its nets pull it, from the existing pins on them
# A tapped net counts at its driver, so that the new branch leaves the net where its signal starts and the path
# through the new cell stays short. Any other existing net counts at its nearest pin.
proc existing_points {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst in $skip} continue
        if {[$net getName] in $::tapped && [$iterm getIoType] ne "OUTPUT"} continue
        lappend points [center $inst]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}
proc spread_new_cells {cells} {
    set core [[ord::get_db_block] getCoreArea]
    foreach inst $cells {
        set sum_x 0; set sum_y 0; set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach point [existing_points $net $cells] {
                set sum_x [expr {$sum_x + [lindex $point 0]}]; set sum_y [expr {$sum_y + [lindex $point 1]}]; incr count
            }
        }
        if {$count == 0} {
            set place($inst) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
        } else {
            set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $cells {
            set sum_x 0; set sum_y 0; set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set nearest ""
                foreach point [existing_points $net $cells] {
                    if {$nearest eq "" || [distance $point $place($inst)] < [distance $nearest $place($inst)]} {
                        set nearest $point
                    }
                }
                if {$nearest ne ""} {
                    set sum_x [expr {$sum_x + [lindex $nearest 0]}]; set sum_y [expr {$sum_y + [lindex $nearest 1]}]; incr count
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst || $peer ni $cells} continue
                    set sum_x [expr {$sum_x + [lindex $place($peer) 0]}]; set sum_y [expr {$sum_y + [lindex $place($peer) 1]}]
                    incr count
                }
            }
            if {$count} {
                set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    foreach inst $cells {
        lassign $place($inst) x y
        $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
}
spread_new_cells $added

# Join the register to the nearest leaf net of its clock's tree
# Only nets that reach the port through buffers alone count, so the register never lands on axi_clk or behind a
# clock gate. A leaf wired on the change's layers alone comes first, since joining a leaf routes it again.
proc above_top {net} {
    global top_layer
    set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    foreach layer [dict keys [wire_by_layer $net]] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top} {
            return 1
        }
    }
    return 0
}
set register_place [center $register]
set best_leaf ""
set best_cost {}
set leaf_above [dict create]
foreach inst [$block getInsts] {
    if {$inst eq $register || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set leaf [$clock_pin getNet]
    if {[llength [$leaf getBTerms]]} continue
    set d [distance [center $inst] $register_place]
    if {$best_leaf ne "" && [lindex $best_cost 0] == 0 && $d >= [lindex $best_cost 1]} continue
    if {[clock_root $clock_pin] ne $register_clock} continue
    if {![dict exists $leaf_above [$leaf getName]]} {
        dict set leaf_above [$leaf getName] [above_top $leaf]
    }
    set above [dict get $leaf_above [$leaf getName]]
    if {$best_leaf ne "" && ($above > [lindex $best_cost 0] \
        || ($above == [lindex $best_cost 0] && $d >= [lindex $best_cost 1]))} continue
    set best_leaf $leaf
    set best_cost [list $above $d]
    set best_distance $d
    set leaf_neighbour $inst
}
if {$best_leaf eq ""} {
    fail_now "no leaf net of the $register_clock tree reaches a register"
}
note_changed $best_leaf
[$register findITerm CLK] connect $best_leaf
puts [format "eco1: [$register getName] joins the %s leaf net %s, whose nearest register %s is %.1f um away" \
    $register_clock [$best_leaf getName] [$leaf_neighbour getName] [expr {double($best_distance) / $dbu}]]

# Stitch the register into the nearest chain, between two neighbouring registers of its clock
# Inserting it between A and B costs the detour from A through it to B.
set best ""
foreach inst [$block getInsts] {
    if {$inst eq $register || ![string match SDF* [[$inst getMaster] getName]]} continue
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL"} continue
    set launch ""
    foreach iterm [$scan_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "QN"} {
            set launch [$iterm getInst]
        }
    }
    if {$launch eq "" || ![string match SDF* [[$launch getMaster] getName]]} continue
    set cost [expr {[distance [center $launch] $register_place] + [distance $register_place [center $inst]] \
        - [distance [center $launch] [center $inst]]}]
    if {$best ne "" && $cost >= [lindex $best 0]} continue
    if {[clock_root [$inst findITerm CLK]] ne $register_clock || [clock_root [$launch findITerm CLK]] ne $register_clock} continue
    set best [list $cost $launch $inst]
}
if {$best eq ""} {
    fail_now "no chain link between two $register_clock registers"
}
lassign $best cost launch capture
set scan_net [[$capture findITerm SI] getNet]
set register_output [[$register findITerm QN] getNet]
note_changed $scan_net
[$capture findITerm SI] disconnect
[$capture findITerm SI] connect $register_output
[$register findITerm SI] connect $scan_net
set enable_net [[$capture findITerm SE] getNet]
note_changed $enable_net
[$register findITerm SE] connect $enable_net
puts [format "eco1: [$register getName] is stitched between %s and %s (%.1f um of detour), scan enable from %s" \
    [$launch getName] [$capture getName] [expr {double($cost) / $dbu}] [$enable_net getName]]

# Legalize new cells into free sites, moving no existing cell
# A site is free where only fill cells stand. Each new cell takes the nearest run of free sites in a row near its
# place; the fill cells under it go, and single-site fill closes the rest of their span.
proc place_new_cells {cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Collect the rows and what stands in them, fill aside
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set rows [lsort -integer -index 0 $rows]
    set y_base [lindex $rows 0 0]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set taken [dict create]
    set fill_width 0
    set fill_master ""
    foreach inst [$block getInsts] {
        if {$inst in $cells || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            if {$fill_master eq "" || [[$inst getMaster] getWidth] < $fill_width} {
                set fill_master [$inst getMaster]
                set fill_width [$fill_master getWidth]
            }
            continue
        }
        set first [expr {max(0, ([$box yMin] - $y_base) / $height)}]
        set last [expr {([$box yMax] - 1 - $y_base) / $height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend taken [expr {$y_base + $index * $height}] [list [$box xMin] [$box xMax]]
        }
    }

    # Put each cell at the nearest free run of sites
    set placed_boxes {}
    foreach inst $cells {
        lassign [center $inst] target_x target_y
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach row $rows {
            lassign $row y x_min x_max orient site
            set dy [expr {abs($y + $height / 2 - $target_y)}]
            if {$dy > 20 * $height || ($best ne "" && $dy >= [lindex $best 0])} continue
            set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
            set start [expr {$x_min + int(round(double($target_x - $width / 2 - $x_min) / $site)) * $site}]
            for {set step 0} {$step < 2000} {incr step} {
                foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$x < $x_min || $x + $width > $x_max} continue
                    set free 1
                    foreach span $spans {
                        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} continue
                    set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $orient]
                    }
                    break
                }
                if {$best ne "" && $step * $site > [lindex $best 0]} break
            }
        }
        if {$best eq ""} {
            fail_now "no free sites for [$inst getName]"
        }
        lassign $best cost x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend placed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}] $orient]
    }

    # Replace the fill under the new cells
    set removed {}
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        foreach placed $placed_boxes {
            lassign $placed x0 y0 x1 y1 orient
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    set index 0
    foreach span $spans {
        lassign $span x_min x_max y orient
        for {set x $x_min} {$x < $x_max} {incr x $fill_width} {
            set covered 0
            foreach placed $placed_boxes {
                lassign $placed x0 y0 x1 y1
                if {$x < $x1 && $x + $fill_width > $x0 && $y < $y1 && $y + $height > $y0} {
                    set covered 1
                }
            }
            if {$covered} continue
            while {[$block findInst "ECO1_FILLER_$index"] ne "NULL"} {
                incr index
            }
            set filler [odb::dbInst_create $block $fill_master "ECO1_FILLER_$index"]
            $filler setOrient $orient
            $filler setLocation $x $y
            $filler setPlacementStatus PLACED
        }
    }
    global_connect
    check_placement
    return $removed
}
set removed_fill [place_new_cells $added]
puts "eco1: [llength $removed_fill] fill cells gave their sites to new cells: [join $removed_fill {, }]"
foreach inst $added {
    lassign [center $inst] x y
    puts [format "eco1: added %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Route only the changed nets, with every other wire held
set violations [route_changed route]

# Name the extraction corner
define_process_corner -ext_model_index 0 X

# Time the new cells' endpoints: setup at SS and hold at FF in ps
proc endpoint_slacks {pins} {
    set slacks {}
    foreach pin $pins {
        set setup [to_ps [get_property [get_pins $pin] slack_max]]
        set hold [to_ps [get_property [get_pins $pin] slack_min]]
        lappend slacks [list $pin $setup $hold]
    }
    return $slacks
}
proc new_endpoints {} {
    global added register capture moved_cells
    set pins {}
    foreach inst [concat $added [list $capture]] {
        if {![[$inst getMaster] isSequential]} continue
        foreach pin {D SI SE} {
            lappend pins "[$inst getName]/$pin"
        }
    }
    foreach cell $moved_cells {
        foreach pin [dict keys [lindex $cell 2]] {
            lappend pins "[lindex $cell 0]/$pin"
        }
    }
    return [lsort -unique $pins]
}

if {$violations != 0} {
    fail_now "the detailed router leaves $violations violations on the change's nets and cells"
}

# Report the change: cells added, nets changed with their wire by layer, and the router's violations
foreach inst $added {
    lassign [center $inst] x y
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> tag
    puts [format "eco1: cell %s %s flavour %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
        [dict get {SL SLVT L LVT R RVT SRAM SRAM} $tag] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set layers_changed {}
dict for {name before} $changed_nets {
    set after [wire_by_layer [$block findNet $name]]
    puts "eco1: changed net $name: before [format_layers $before]; after [format_layers $after]"
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : 0}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : 0}]
        if {$old != $new && $layer ni $layers_changed} {
            lappend layers_changed $layer
        }
    }
}
foreach name $new_nets {
    set after [wire_by_layer [$block findNet $name]]
    puts "eco1: new net $name: [format_layers $after]"
    foreach layer [dict keys $after] {
        if {$layer ni $layers_changed} {
            lappend layers_changed $layer
        }
    }
}
puts "eco1: [llength $added] cells added, [dict size $changed_nets] nets changed, [llength $new_nets] nets added,\
    [llength $removed_fill] fill cells replaced"
puts "eco1: layers with changed wires or vias: [join [lsort $layers_changed] {, }]"
# Write the database and its DEF before extraction, which rewrites the wires that it reads
write_db [file join $out_dir 6_final.odb]
write_def [file join $out_dir 6_final.def]
puts "eco1: wrote [file join $out_dir 6_final.odb] in [expr {[clock seconds] - $started}] s"

# Time the new paths on extracted parasitics
# A miss is repaired in the patch itself, with new cells, and the stage run again.
extract
foreach entry [endpoint_slacks [new_endpoints]] {
    lassign $entry pin setup hold
    puts [format "eco1: %s setup %.1f ps at SS, hold %.1f ps at FF" $pin $setup $hold]
}

set figures [block_figures]
puts [format "eco1: block: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures capacitance]]

# Fail on anything left
set misses {}
foreach entry [endpoint_slacks [new_endpoints]] {
    lassign $entry pin setup hold
    if {$setup < $setup_margin_ps || $hold < $hold_margin_ps} {
        lappend misses [format "%s setup %.1f ps, hold %.1f ps" $pin $setup $hold]
    }
}
dict with figures {
    if {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0} {
        lappend misses "block timing or electrical misses"
    }
}
if {[llength $misses]} {
    fail_now "[join $misses {; }]"
}
puts "eco1: done"
