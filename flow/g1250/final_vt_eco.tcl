# Setup ECO of the grade by Vt swaps

# Take the routed repair's database when its repair left misses
# The routed repair reroutes the whole block, which moves setup by a few picoseconds either way. The grade's last
# setup misses are closed here by Vt swaps alone: a swap keeps the cell's footprint and pins, so no wire changes and
# the routed repair's own extraction still holds.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if {[file exists [file join $results 5_4_repair_failed.odb]]} {
    set start 5_4_repair_failed.odb
    set spef [file join $results 5_4_repair_after.spef]
} else {
    set start 5_route.odb
    set spef [file join $results 5_4_repair_before.spef]
}
puts "final_vt_eco: starting from $start with [file tail $spef]"
load_design $start 5_route.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Measure setup at SS, hold at FF, slew and load
proc figures {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set setup [expr {[sta::worst_slack_scene $slow max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $fast min] * 1e12}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses [sta::max_capacitance_violation_count]
    puts [format "final_vt_eco: %s: setup at SS worst %.1f ps, total %.1f ps, hold at FF worst %.1f ps,\
        %d slew and %d capacitance misses" $label $setup \
        [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] $hold $slew_misses $cap_misses]
    return [expr {($setup < 0) + ($hold < 0) + ($slew_misses > 0) + ($cap_misses > 0)}]
}
set misses [figures "before the swaps"]
if {$misses == 0} {
    puts "final_vt_eco: clean, nothing swapped"
    if {$start ne "5_route.odb"} {
        write_db [file join $results 5_route.odb]
    }
    exit
}

# Record each cell's master and place
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Swap Vt on the failing paths
# Each round takes every failing endpoint's worst path and moves its slowest logic cell one flavour faster (RVT to
# LVT, LVT to SLVT), registers and clock cells aside, or its end register when no logic cell is left to swap. The
# swaps are made on the database directly: repair_timing marks the swapped cells' nets for the global router, which
# then drops their detailed wires.
set faster {R L L SL}
proc slowest_cell {path_end} {
    global faster
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            set delay [expr {$arrival - $previous}]
            set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} {
                error "final_vt_eco: no instance [get_full_name [$pin instance]] in the database"
            }
            set master [[$inst getMaster] getName]
            if {![[$inst getMaster] isSequential] && [regexp {_ASAP7_75t_(R|L)$} $master]
                && ![string match {clk*} [$inst getName]] && $delay > $best_delay} {
                set best $inst
                set best_delay $delay
            }
        }
        set previous $arrival
    }
    if {$best ne ""} {
        return $best
    }

    # With every logic cell of the path already SLVT, the path's end is named: its scan flop goes one flavour
    # faster, whose setup time is shorter (Mistley-TME block plan, section Vt at the grade: LVT or SLVT scan flops
    # only on the ends that a report names). Run g4's routed repair left two hop_ready paths into u_result_queue so.
    set end_pin [get_property [lindex [get_property $path_end points] end] pin]
    set inst [sta::sta_to_db_inst [$end_pin instance]]
    if {$inst ne "NULL" && $inst ne "" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && [regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
        puts "final_vt_eco: every logic cell to [$inst getName] is SLVT, its scan flop is named"
        return $inst
    }
    return ""
}
for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -corner slow -path_delay max -slack_max $::env(GRADE_ECO_SETUP_MARGIN) \
        -group_path_count 1000 -endpoint_path_count 1]
    set picked {}
    foreach path_end $ends {
        set inst [slowest_cell $path_end]
        if {$inst ne "" && $inst ni $picked} {
            lappend picked $inst
        }
    }
    puts "final_vt_eco: round $round: [llength $ends] endpoints below $::env(GRADE_ECO_SETUP_MARGIN) ps, [llength $picked] cells to swap"
    if {![llength $picked]} break
    foreach inst $picked {
        regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavour
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
    }
}

# List the swaps, and fail on any other change
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "final_vt_eco: $name was added"
    }
    lassign [dict get $masters $name] master location
    set now [[$inst getMaster] getName]
    if {[$inst getLocation] ne $location} {
        error "final_vt_eco: $name moved"
    }
    if {$now ne $master} {
        if {[regsub {_ASAP7_75t_[A-Z]+$} $now {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
            error "final_vt_eco: $name changed from $master to $now, not a Vt swap"
        }
        puts "final_vt_eco: $name $master to $now"
        incr swapped
    }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $masters]} {
    error "final_vt_eco: cells were removed"
}
set misses [figures "after $swapped swaps"]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance} \
    > [file join $::env(REPORTS_DIR) 5_5_vt_eco_paths.rpt]
if {$misses > 0} {
    error "final_vt_eco: misses remain after the swaps"
}

# Check that every signal net kept its wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "final_vt_eco: $unrouted nets lost their wires"
}
write_db [file join $results 5_route.odb]
puts "final_vt_eco: $swapped cells swapped, database written to 5_route.odb"
