# Routed database repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again on the routed tree
set ::clock_tree_built 1
source $::env(SDC_FILE)

# Extract and read the parasitics for each corner
define_process_corner -ext_model_index 0 X
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) $name]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Measure setup at SS, hold at FF, and the worst slew, capacitance and fanout against their limits
proc measure {} {
    set figures [dict create]

    # List the electrical misses first, which also sets up the fanout check for the counts below
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    dict set figures violators [sta::redirect_string_end]

    foreach {corner side name} {slow max setup fast min hold} {
        set scene [sta::find_scene $corner]
        dict set figures ${name}_worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        dict set figures ${name}_total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    set slew_limit [sta::max_slew_check_limit]
    dict set figures slew_limit $slew_limit
    dict set figures slew_worst [expr {$slew_limit - [sta::max_slew_check_slack]}]
    dict set figures slew_misses [sta::max_slew_violation_count]
    set cap_limit [sta::max_capacitance_check_limit]
    dict set figures cap_limit $cap_limit
    dict set figures cap_worst [expr {$cap_limit - [sta::max_capacitance_check_slack]}]
    dict set figures cap_misses [sta::max_capacitance_violation_count]
    dict set figures fanout_misses [sta::max_fanout_violation_count]
    return $figures
}

proc report_figures {label figures} {
    dict with figures {
        puts [format "routed_repair: %s: setup at SS worst %.1f ps, total %.1f ps" $label $setup_worst $setup_total]
        puts [format "routed_repair: %s: hold at FF worst %.1f ps, total %.1f ps" $label $hold_worst $hold_total]
        puts [format "routed_repair: %s: worst slew %.1f ps of %.1f, %d slew misses" $label $slew_worst $slew_limit \
            $slew_misses]
        puts [format "routed_repair: %s: worst load %.2f fF of %.2f, %d capacitance misses, %d fanout misses" $label \
            $cap_worst $cap_limit $cap_misses $fanout_misses]
        puts $violators
    }
}

# Count the misses against the limits themselves
proc misses {figures} {
    dict with figures {
        return [expr {($setup_worst < 0) + ($hold_worst < 0) + ($slew_misses > 0) + ($cap_misses > 0) \
            + ($fanout_misses > 0)}]
    }
}

extract 5_4_repair_before.spef
set before [measure]
report_figures "before repair" $before

# Leave a clean database alone
# Extraction here is what sign-off reads, so the clean test uses the limits themselves. The margins serve the
# repair, which estimates the nets that it changes.
if {[misses $before] == 0} {
    puts "routed_repair: clean, no timing, slew, capacitance or fanout miss; 5_route.odb is left unchanged"
    exit
}

# Record every cell and the pins of every net
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets [$net getName] [net_pins $net]
    }
}

# Keep the guides of every net
# The detailed router needs a guide for every net, and a full global route cannot make them again, because it
# skips every net that has wires.
set guides [file join $::env(RESULTS_DIR) 5_4_repair.guide]
write_guides $guides
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair on the extracted figures
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Legalise the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells that repair added, resized or removed
set added 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
        incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
        incr removed
    }
}

# Free the wires of every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} {
            break
        }
        set inst [$iterm getInst]
        if {![dict exists $cells [$inst getName]]} {
            set changed 1
            break
        }
        lassign [dict get $cells [$inst getName]] master location orient
        set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
            || $orient ne [$inst getOrient]}]
    }
    if {$changed} {
        lappend touched $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "routed_repair: $added cells added, $resized resized, $removed removed, [llength $touched] nets changed"
if {$added + $resized + $removed + [llength $touched] == 0} {
    error "routed_repair: repair changed nothing, and the misses listed before repair remain"
}

# Route the changed nets globally, then give any net left without guides its stored ones
global_route -end_incremental -verbose
set touched_guides [file join $::env(RESULTS_DIR) 5_4_repair_touched.guide]
write_guides $touched_guides
set entries [dict create]
set kept 0
set merged [open $guides.merged w]
foreach file [list $touched_guides $guides] {
    set channel [open $file]
    set name ""
    while {[gets $channel line] >= 0} {
        if {$name eq ""} {
            set name $line
            set copy [expr {![dict exists $entries $name] && [$block findNet $name] ne "NULL"}]
            if {$copy} {
                dict set entries $name 1
                incr kept [expr {$file eq $guides}]
            }
        }
        if {$copy} {
            puts $merged $line
        }
        if {$line eq ")"} {
            set name ""
        }
    }
    close $channel
}
close $merged
foreach net [$block getNets] {
    $net clearGuides
}
read_guides $guides.merged
puts "routed_repair: guides for [dict size $entries] nets, $kept of them kept from the flow's global route"

set missing 0
foreach net [$block getNets] {
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $pin_count > 1 && ![llength [$net getGuides]]} {
        incr missing
    }
}
if {$missing > 0} {
    error "routed_repair: $missing nets have no guide"
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report [file join $::env(REPORTS_DIR) 5_4_repair_drc.rpt]
file delete -force $drc_report
set route_args [concat $route_args [list -output_drc $drc_report -verbose 1]]

# Route every signal net again from its guides
# The router builds every net that has guides afresh and keeps the old wires beside the new ones, which left over
# a million violations in its first pass on r4. The old wires of the nets that repair left alone therefore go too,
# and each net is routed within the guides of the flow's own global route.
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
incr rerouted [llength $touched]
puts "routed_repair: $rerouted nets to route, [llength $touched] of them changed by repair"
detailed_route {*}$route_args
if {![file exists $drc_report]} {
    error "routed_repair: the router wrote no violation report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "routed_repair: detailed route left $violations violations"
if {![design_is_routed]} {
    error "routed_repair: nets are left unrouted"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired database before extraction
# Extraction rewrites the wires that it reads: on r7 the router's own check found 31,909 markers on a routed
# database after extract_parasitics and 6 before, and sign-off failed routing and DRC on a database written after
# it. The database is therefore written first, and only put in place of 5_route.odb once it has been judged.
set routed_db [file join $::env(RESULTS_DIR) 5_4_repair_routed.odb]
write_db $routed_db

# Judge the repaired database on fresh parasitics
extract 5_4_repair_after.spef
set after [measure]
report_figures "after repair" $after
set report [file join $::env(REPORTS_DIR) 5_4_repair_paths.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance} > $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report

puts "routed_repair: $added cells added, $resized resized, $removed removed, [llength $touched] nets changed,\
    $rerouted nets rerouted, $violations router violations"
if {[misses $after] > 0 || $violations > 0} {
    file rename -force $routed_db [file join $::env(RESULTS_DIR) 5_4_repair_failed.odb]
    error "routed_repair: misses or router violations remain after repair, see 5_4_repair_failed.odb"
}
file rename -force $routed_db [file join $::env(RESULTS_DIR) 5_route.odb]
puts "routed_repair: repaired database written to 5_route.odb"
