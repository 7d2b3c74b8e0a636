# Leakage recovery by Vt swap

proc fail_now {message} {
    puts "vt_recover: FAIL $message"
    exit 1
}

foreach name {RECOVER_ODB RECOVER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "set $name"
    }
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set project_root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform_dir [file join $flow_home platforms asap7]
set library_dir [file join $platform_dir lib NLDM]
set started [clock seconds]

# Flavours from lowest to highest Vt: library tag, cell suffix
set flavours [setting RECOVER_FLAVOURS "SLVT LVT RVT SRAM"]
set suffix_of {SLVT SL LVT L RVT R SRAM SRAM}
set flavour_of {SL SLVT L LVT R RVT SRAM SRAM}
foreach flavour $flavours {
    if {![dict exists $suffix_of $flavour]} {
        fail_now "unknown flavour $flavour in RECOVER_FLAVOURS"
    }
    set rank($flavour) [lsearch $flavours $flavour]
}
if {![info exists rank(RVT)]} {
    fail_now "RECOVER_FLAVOURS must name RVT"
}

# Read the routed database
set odb $::env(RECOVER_ODB)
set spef [setting RECOVER_SPEF "[file rootname $odb].spef"]
foreach file [list $odb $spef] {
    if {![file exists $file]} {
        fail_now "no file $file"
    }
}
puts "vt_recover: reading $odb"
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]

# Add the LEF of each flavour that the database lacks
# The masters must exist before the Liberty is read, or swapped cells lose their timing arcs.
foreach flavour $flavours {
    set suffix [dict get $suffix_of $flavour]
    if {[$db findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} {
        puts "vt_recover: adding the $flavour LEF"
        read_lef -library [file join $platform_dir lef asap7sc7p5t_28_${suffix}_1x_220121a.lef]
    }
}

# Describe a master's footprint: size, site, symmetry, pin shapes and routing obstructions
proc footprint {master} {
    set text [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [$master getSymmetryX] \
        [$master getSymmetryY] [$master getSymmetryR90]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend text [$mterm getName] [$mterm getIoType] [lsort $shapes]
    }
    # The Vt implant is drawn as an obstruction on its own layer, which is the one difference allowed
    set shapes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
            continue
        }
        lappend shapes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]]
    }
    lappend text obstructions [lsort $shapes]
    return $text
}

# Compare every flavour's masters with RVT's
set same_footprint {}
set mismatched 0
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base]} {
            continue
        }
        set reference [footprint $master]
        set matched 1
        foreach flavour $flavours {
            set other [$db findMaster ${base}_ASAP7_75t_[dict get $suffix_of $flavour]]
            if {$other eq "NULL" || [footprint $other] ne $reference} {
                set matched 0
                puts "vt_recover: note ${base} differs or is missing in $flavour, so it is not swapped"
            }
        }
        if {$matched} {
            dict set same_footprint $base 1
        } else {
            incr mismatched
        }
    }
}
puts "vt_recover: [dict size $same_footprint] masters have the same footprint and pins in $flavours, $mismatched differ"
if {![dict size $same_footprint]} {
    fail_now "no master has the same footprint in every flavour"
}

# Summarise each Liberty cell: mean leakage over its states, and one delay near this design's slew and load
# The delay is the worse of the first rise and fall tables, at 20 ps input slew and 2.88 fF load.
set summary_script {
    function flush() {
        if (cell != "") printf "%s %.4f %.3f\n", cell, (leakages ? leakage / leakages : 0), delay
    }
    /^[ \t]*cell[ \t]*\(/ {
        flush()
        cell = $0; sub(/^[^(]*\([ \t]*"?/, "", cell); sub(/"?[ \t]*\).*$/, "", cell)
        leakage = 0; leakages = 0; delay = 0; arcs = 0; in_leakage = 0; row = -1
        next
    }
    /leakage_power[ \t]*\(/ { in_leakage = 1 }
    in_leakage && /value[ \t]*:/ { value = $0; sub(/^.*:[ \t]*/, "", value); leakage += value; leakages++; in_leakage = 0 }
    /^[ \t]*cell_(rise|fall)[ \t]*\(/ && arcs < 2 { arcs++; table = 1 }
    table && /values[ \t]*\(/ { row = 0; table = 0; next }
    row >= 0 {
        row++
        if (row == 3) { line = $0; gsub(/[" \\]/, "", line); split(line, entry, ","); if (entry[2] + 0 > delay) delay = entry[2] + 0; row = -1 }
    }
    END { flush() }
}
proc library_files {flavour process} {
    global library_dir
    set files {}
    # Take the same library releases as the platform, because some groups ship two
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set found [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]]
        if {[llength $found] != 1} {
            fail_now "expected one $group $flavour $process library, found [llength $found]"
        }
        lappend files [lindex $found 0]
    }
    return $files
}
foreach process {TT SS} {
    foreach flavour $flavours {
        foreach file [library_files $flavour $process] {
            set reader [expr {[string match *.gz $file] ? [list zcat $file] : [list cat $file]}]
            foreach {cell leakage delay} [exec {*}$reader | awk $summary_script] {
                set leakage_pw($process,$cell) $leakage
                set delay_ps($cell) $delay
            }
        }
    }
}

# Read the Liberty of the setup and hold corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach flavour $flavours {
        foreach file [library_files $flavour $process] {
            read_liberty -corner $corner $file
        }
    }
    foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner [file join $library_dir $sram.lib]
    }
}

# Read the constraints on the built tree and the parasitics for each corner
# The scan enable stays free, as in the flow, so that shift paths are held to the functional budgets too.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
# Read the grade's constraints when SDC_SUFFIX names one (_1250)
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc [file join $project_root constraints func$sdc_suffix.sdc]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Measure worst slacks and limit violations
# Fanout is left out: neither the Liberty nor the constraints limit it, and its count crashes OpenSTA here.
proc timing_state {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [dict create \
        setup [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
        hold_slow [expr {[sta::worst_slack_scene $slow min] * 1e12}] \
        hold_fast [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}
proc print_state {label state} {
    puts [format "vt_recover: %s setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, violations slew %d capacitance %d" \
        $label [dict get $state setup] [dict get $state hold_fast] [dict get $state hold_slow] [dict get $state slew] \
        [dict get $state capacitance]]
}
set base_state [timing_state]
print_state "base:" $base_state

# Measure how far the port budgets' reference register lies from sign-off's
# The constraints count port budgets from the register nearest the mean clock arrival at every loaded corner.
# Sign-off loads one corner at a time, so at SS it can take another register than this two-corner session does.
proc reference_offset_ps {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set nearest ""
    dict for {pin corners} $pins {
        set off [expr {abs([dict get $corners slow] - $mean)}]
        if {$nearest eq "" || $off < $nearest_off} {
            set nearest $pin
            set nearest_off $off
        }
    }
    foreach key [array names ::clock_arrival::chosen $name,*] {
        set chosen $::clock_arrival::chosen($key)
    }
    set offset [expr {abs([dict get $pins $chosen slow] - [dict get $pins $nearest slow]) * 1e12}]
    puts [format "vt_recover: %s port budgets count from %s, %.1f ps from the register nearest the SS mean" \
        $name [get_full_name $chosen] $offset]
    return $offset
}
set reference_offset [expr {max([reference_offset_ps clk], [reference_offset_ps axi_clk])}]

# Set the limits
# The setup guard covers the rest of the difference between this reading and sign-off's (see the recovery record),
# and grows by the reference offset, which port paths of one direction read in sign-off's favour.
set setup_guard [expr {[setting RECOVER_SETUP_GUARD_PS 4.0] + $reference_offset}]
set hold_guard [setting RECOVER_HOLD_GUARD_PS 1.0]
set setup_limit [expr {min($setup_guard, [dict get $base_state setup])}]
set hold_limit [expr {min($hold_guard, [dict get $base_state hold_fast], [dict get $base_state hold_slow])}]
puts [format "vt_recover: limits setup %.1f ps, hold %.1f ps, no new slew or capacitance violation" \
    $setup_limit $hold_limit]

# Sort the standard cells: clock tree, registers, candidates
# Clock tree cells drive a clock net (buffers, inverters and clock gates). They stay as built, so the tree's
# insertion delay and skew, and with them the port budgets and the thin hold margin, do not move.
# Registers stay too, because their clock pins load the tree: the SRAM flavour's is 6% lighter, and on r5 swapping
# them moved the register that the port budgets are measured from, so sign-off read port paths 2 ps below this
# script. They hold under 6% of the standard cells' leakage.
set candidates {}
set counts [dict create]
set total 0
set clock_cells 0
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> base suffix]} {
        fail_now "master [$master getName] has no Vt suffix"
    }
    set flavour [dict get $flavour_of $suffix]
    dict incr counts $flavour
    incr total
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set clock_driver 1
        }
    }
    if {$clock_driver} {
        incr clock_cells
        continue
    }
    if {[$master isSequential]} {
        incr registers
        continue
    }
    if {[dict exists $same_footprint $base] && [info exists rank($flavour)]} {
        lappend candidates $inst
    }
}
set rvt_floor [expr {int(ceil(0.35 * $total))}]
set slvt_cap [expr {int(floor(0.32 * $total))}]
puts "vt_recover: $total standard cells, $clock_cells in clock trees and $registers registers kept, [llength $candidates] candidates"
puts "vt_recover: RVT floor $rvt_floor cells, SLVT cap $slvt_cap cells"

# Give the worst slack over an instance's signal pins, in ps (get_property answers in the command units)
proc instance_slack {inst side} {
    set worst 1e6
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        set worst [expr {min($worst, [sta::time_ui_sta $slack] * 1e12)}]
    }
    return $worst
}

proc swap_to {inst flavour} {
    global db suffix_of
    regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_[dict get $suffix_of $flavour]]
}

proc flavour_of_inst {inst} {
    global flavour_of
    regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [[$inst getMaster] getName] -> suffix
    return [dict get $flavour_of $suffix]
}

# Find the batch's cells that drive or load a pin over its slew or capacitance limit
proc electrical_offenders {batch} {
    global block report_file
    report_check_types -max_slew -max_capacitance -violators > $report_file
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    set offenders {}
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $batch [$iterm getInst]]} {
                dict set offenders [$iterm getInst] 1
            }
        }
    }
    return [dict keys $offenders]
}

# Check a batch, undo its cells that break a limit, and undo it whole if the limits still fail
# A weaker driver also slows the slew into the next cells, so a path can lose slack without passing through a
# swapped cell. The second round therefore also undoes swapped cells within 10 ps of the guard.
proc settle_batch {batch} {
    global setup_guard setup_limit hold_limit base_state pass
    for {set round 1} {$round <= 3} {incr round} {
        set state [timing_state]
        set broken [expr {[dict get $state setup] < $setup_limit || [dict get $state hold_fast] < $hold_limit ||
            [dict get $state hold_slow] < $hold_limit}]
        set electrical [expr {[dict get $state slew] > [dict get $base_state slew] ||
            [dict get $state capacitance] > [dict get $base_state capacitance]}]
        set margin [expr {$round == 1 ? 0.0 : 10.0}]
        set undo {}
        dict for {inst previous} $batch {
            if {[instance_slack $inst max] < $setup_guard + ($broken ? $margin : 0.0) ||
                [instance_slack $inst min] < $hold_limit} {
                lappend undo $inst
            }
        }
        if {$electrical} {
            lappend undo {*}[electrical_offenders $batch]
        }
        set undo [lsort -unique $undo]
        if {!$broken && !$electrical && ![llength $undo]} {
            return $batch
        }
        puts [format "vt_recover: pass %d round %d setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, undoing %d of %d" \
            $pass $round [dict get $state setup] [dict get $state hold_fast] [dict get $state slew] \
            [dict get $state capacitance] [llength $undo] [dict size $batch]]
        if {![llength $undo] || $round == 3} {
            set undo [dict keys $batch]
        }
        foreach inst $undo {
            swap_to $inst [dict get $batch $inst]
            dict unset batch $inst
        }
        if {![dict size $batch]} {
            return $batch
        }
    }
    return $batch
}

# Give the worst slew on the nets that an instance drives, in ps at SS
proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne ""} {
                set worst [expr {max($worst, [sta::time_ui_sta $slew] * 1e12)}]
            }
        }
    }
    return $worst
}

# Swap in passes, each cell to the highest flavour whose delay its slack covers
# A move needs its estimated delay in slack above the guard, and its slew scaled by the delay ratio must stay under
# 80% of the kit's 320 ps limit. Cells on shared paths can overdraw a batch, and are undone by its check.
set slew_limit 320.0
# Moves are ranked by leakage saved at TT per ps of estimated delay added at SS, and taken in batches, each
# followed by an incremental timing check.
set first_batch [setting RECOVER_BATCH 2000]
file mkdir [file dirname $::env(RECOVER_OUT)]
set report_file "[file rootname $::env(RECOVER_OUT)]_violators.rpt"
set rejected [dict create]
# Each pass takes smaller batches, so that a batch undone whole costs less where the slack is thin
for {set pass 1} {$pass <= 5} {incr pass} {
    set batch_size [expr {max(100, $first_batch >> (2 * ($pass - 1)))}]
    set moves {}
    foreach inst $candidates {
        set from [flavour_of_inst $inst]
        regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> base
        set from_cell [[$inst getMaster] getName]
        set slack [instance_slack $inst max]
        set slew [output_slew $inst]
        for {set index [expr {[llength $flavours] - 1}]} {$index > $rank($from)} {incr index -1} {
            set to [lindex $flavours $index]
            if {[dict exists $rejected "$inst $to"]} {
                continue
            }
            set to_cell ${base}_ASAP7_75t_[dict get $suffix_of $to]
            if {![info exists leakage_pw(TT,$to_cell)] || ![info exists delay_ps($to_cell)]} {
                continue
            }
            set saved [expr {$leakage_pw(TT,$from_cell) - $leakage_pw(TT,$to_cell)}]
            set cost [expr {max(0.5, $delay_ps($to_cell) - $delay_ps($from_cell))}]
            set scale [expr {$delay_ps($to_cell) / max(1.0, $delay_ps($from_cell))}]
            if {$saved > 0 && $slack - $cost >= $setup_guard && $slew * $scale <= 0.8 * $slew_limit} {
                lappend moves [list [expr {$saved / $cost}] $inst $from $to]
                break
            }
        }
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    puts "vt_recover: pass $pass, [llength $moves] moves ranked"
    if {![llength $moves]} {
        break
    }

    set taken 0
    set batch [dict create]
    set target [dict create]
    set remaining [llength $moves]
    foreach move $moves {
        lassign $move ratio inst from to
        incr remaining -1
        # Keep the RVT floor: a move out of RVT needs a spare RVT cell
        set rvt_change [expr {($to eq "RVT") - ($from eq "RVT")}]
        if {[dict get $counts RVT] + $rvt_change < $rvt_floor} {
            dict set rejected "$inst $to" 1
        } else {
            swap_to $inst $to
            dict set batch $inst $from
            dict set target $inst $to
            dict incr counts $from -1
            dict incr counts $to
        }
        if {[dict size $batch] < $batch_size && ($remaining || ![dict size $batch])} {
            continue
        }

        # Settle the batch and count back what was undone
        set kept [settle_batch $batch]
        dict for {undone previous} $batch {
            if {![dict exists $kept $undone]} {
                set moved_to [dict get $target $undone]
                dict incr counts $previous
                dict incr counts $moved_to -1
                dict set rejected "$undone $moved_to" 1
            }
        }
        incr taken [dict size $kept]
        set state [timing_state]
        puts [format "vt_recover: pass %d batch kept %d of %d, setup %.1f ps, hold %.1f ps at FF, %s" \
            $pass [dict size $kept] [dict size $batch] [dict get $state setup] [dict get $state hold_fast] $counts]
        set batch [dict create]
        set target [dict create]
    }
    puts "vt_recover: pass $pass swapped $taken cells"
    if {!$taken} {
        break
    }
}

# Report the result
set final_state [timing_state]
print_state "recovered:" $final_state
set failures 0
if {[dict get $final_state setup] < $setup_limit || [dict get $final_state hold_fast] < $hold_limit ||
    [dict get $final_state hold_slow] < $hold_limit} {
    puts "vt_recover: FAIL timing below the limits"
    incr failures
}
foreach kind {slew capacitance} {
    if {[dict get $final_state $kind] > [dict get $base_state $kind]} {
        puts "vt_recover: FAIL new $kind violations"
        incr failures
    }
}
set rvt [dict get $counts RVT]
set slvt [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
if {$rvt < $rvt_floor || $slvt > $slvt_cap} {
    puts "vt_recover: FAIL Vt mix RVT $rvt (at least $rvt_floor), SLVT $slvt (at most $slvt_cap)"
    incr failures
}
foreach flavour $flavours {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts [format "vt_recover: %-5s %7d  %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
if {$failures} {
    fail_now "$failures limits broken, nothing written"
}

# Write the recovered database, and its DEF for the GDS
puts "vt_recover: writing $::env(RECOVER_OUT)"
write_db $::env(RECOVER_OUT)
if {[info exists ::env(RECOVER_DEF)] && $::env(RECOVER_DEF) ne ""} {
    # Leave out routing blockages, as the flow's final DEF does
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    puts "vt_recover: writing $::env(RECOVER_DEF)"
    write_def $::env(RECOVER_DEF)
}
puts "vt_recover: done in [expr {[clock seconds] - $started}] s"
