# Path classes of a database
#
# Run through the flow's run target (make path-classes), which puts the platform's libraries in the environment.
# CLASSES_ODB names the database and CLASSES_SDC the functional constraints. CLASSES_SPEF, when given, is read for
# the wires; otherwise they are estimated from placement. The clocks are propagated when the database has a tree.

source $::env(SCRIPTS_DIR)/util.tcl

# Read the database, libraries and constraints
puts "path_classes: reading $::env(CLASSES_ODB)"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASSES_ODB)
set block [ord::get_db_block]
set ::clock_tree_built [expr {[info exists ::env(CLASSES_PROPAGATED)] && $::env(CLASSES_PROPAGATED)}]
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $::env(CLASSES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, as the flow does once the tree is built
if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
}
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
    puts "path_classes: wires from $::env(CLASSES_SPEF)"
} else {
    estimate_parasitics -placement
    puts "path_classes: wires estimated from placement"
}
set near_ps [expr {[info exists ::env(CLASSES_NEAR_PS)] ? $::env(CLASSES_NEAR_PS) : 50}]

# Count cells, area and flavours
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set flavours {RVT 0 LVT 0 SLVT 0 SRAM 0}
set registers {RVT 0 LVT 0 SLVT 0 SRAM 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set name [$master getName]
    switch -glob -- $name {
        *_ASAP7_75t_SL { set flavour SLVT }
        *_ASAP7_75t_L { set flavour LVT }
        *_ASAP7_75t_SRAM { set flavour SRAM }
        default { set flavour RVT }
    }
    dict incr flavours $flavour
    if {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
        dict incr registers $flavour
    }
}
puts [format "path_classes: %d standard cells, %.1f um2" $cells $area]
dict for {flavour count} $flavours {
    puts [format "path_classes: %-4s %6d cells (%.2f%%), %5d registers" $flavour $count \
        [expr {100.0 * $count / $cells}] [dict get $registers $flavour]]
}

# Sort each endpoint's worst path into its class
# The order matters: a port path is a port path wherever it ends, and a crossing is judged before its start.
proc path_class {start end start_clock end_clock} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_property $start direction] eq "input" && [$start is_top_level_port]} {
        return ports
    }
    if {[$end is_top_level_port]} {
        return ports
    }
    if {$start_clock ne $end_clock} {
        return crossings
    }
    if {[regexp {reset} $start_name]} {
        return reset_fanout
    }
    set end_cell [[[$end instance] cell] name]
    if {[string match fakeram* $end_cell]} {
        return sram_inputs
    }
    if {[regexp {u_engine|u_aligner} $end_name]} {
        return array_stages
    }
    if {[regexp {u_best|u_min|u_cost|u_select|candidate|best_|u_chain|u_sequencer} $end_name]} {
        return select_update
    }
    return other
}

set classes {ports crossings reset_fanout sram_inputs array_stages select_update other}
foreach class $classes {
    set failing($class) 0
    set near($class) 0
    set worst($class) ""
    set example($class) ""
}
set ends [find_timing_paths -corner slow -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max [expr {$near_ps}] -sort_by_slack]
puts "path_classes: [llength $ends] endpoints below $near_ps ps of setup slack"
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock_name [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock_name [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set class [path_class $start $end $start_clock_name $end_clock_name]
    if {$slack < 0} {
        incr failing($class)
    } else {
        incr near($class)
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "[get_full_name $start] -> [get_full_name $end]"
    }
}
foreach class $classes {
    if {$worst($class) eq ""} {
        puts [format "path_classes: class %-14s failing %5d  near %5d" $class 0 0]
    } else {
        puts [format "path_classes: class %-14s failing %5d  near %5d  worst %7.1f ps  %s" $class \
            $failing($class) $near($class) $worst($class) $example($class)]
    }
}

# Give each SRAM input bus its worst setup slack
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set buses {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set bus [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
        if {$bus eq "clk"} continue
        set slack [get_property [get_pins $pin_name] slack_max]
        if {![dict exists $buses $bus] || $slack < [dict get $buses $bus]} {
            dict set buses $bus $slack
        }
    }
    dict for {bus slack} $buses {
        puts [format "path_classes: sram %-28s %-8s worst %7.1f ps" [$inst getName] $bus $slack]
    }
}

# Give each port bus its worst setup slack
set port_slacks {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk}} {
        continue
    }
    set bus [regsub {\[\d+\]$} $name {}]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    if {[catch {find_timing_paths -corner slow -path_delay max $side $port -group_path_count 1} paths] \
        || [llength $paths] == 0} {
        puts "path_classes: port $name has no timed path"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![dict exists $port_slacks $bus] || $slack < [lindex [dict get $port_slacks $bus] 0]} {
        dict set port_slacks $bus [list $slack $name $direction]
    }
}
foreach {bus entry} [lsort -stride 2 -index {1 0} -real $port_slacks] {
    lassign $entry slack name direction
    puts [format "path_classes: port %-16s %-6s worst %7.1f ps at %s" $bus $direction $slack $name]
}

# Show the worst paths
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1
report_tns -digits 1
report_wns -digits 1
puts "path_classes: done"
