# Clock tree completion and timing repair

source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Convert database units to microns
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Measure a tree's mean register arrival at a corner
proc tree_mean {clock {corner slow}} {
    set pins [dict get [::clock_arrival_ps::register_pins] $clock]
    return [lindex [::clock_arrival_ps::summary $pins $clock $corner] 2]
}

# List the buffers and inverters of a clock's tree, from its port down to the registers, clock gates and macros
proc tree_cells {port_name} {
    set block [ord::get_db_block]
    set cells {}
    set nets [list [[$block findBTerm $port_name] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Keep the trees in RVT
# Long-wire repair in the tree builder takes the strongest buffer of any flavour. The tree is kept in RVT, as the
# registers are, so each such cell is swapped to its RVT twin.
foreach clock {clk axi_clk} {
    foreach inst [tree_cells $clock] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
            set twin [$db findMaster ${stem}R]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                puts "clock_tree_finish: [$inst getName] $name swapped to [$twin getName]"
            }
        }
    }
}

# Time the built trees
set_propagated_clock [all_clocks]
::clock_arrival_ps::set_clock_wire_rc
estimate_parasitics -placement

# Find the taps of the clk tree
# A tap is the output net of a buffer that no clock gate lies ahead of. Each comes with its arrival at SS and the
# locations of its pins.
set taps {}
foreach inst [tree_cells clk] {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        set arrival [::clock_arrival_ps::at_pin [::clock_arrival_ps::sta_pin $output] clk slow]
        if {$arrival eq ""} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y]
            }
        }
        lappend taps [list $net $arrival $points]
    }
}
puts "clock_tree_finish: [llength $taps] taps on the clk tree"

# Hang each SRAM on an early tap of the clk tree
# The SRAM views ask for 50 ps of input hold at every corner. Clocked about 60 ps ahead of the registers around it
# at SS (about 35 ps at FF), each SRAM meets that on every input without a buffer chain, and its read paths keep
# their setup room. Each SRAM gets a branch of two buffers: one at the tap, so that the tap's other sinks see one
# buffer input and no long wire, and one beside the SRAM's clock pin, so that the pin sees a sharp edge. The tap
# buffer is a BUFx16f, so that a long branch wire depends little on the wire estimate. Delay buffers beside the SRAM
# make up the rest of the lead.
# The lead is aimed 6 ps above the plan's 60 and held to 60 to 76 ps at SS, because extraction read the leads of r4
# and r5 from 13 ps shorter to 9 ps longer than the calibrated estimate, and a short lead costs hold at every input.
# The lead at FF is held to 50 ps, 5 ps inside the band of 35 +- 20: the registers around the field SRAMs come late
# at FF, so their FF lead is up to 0.86 of the SS lead (r6), and t7's u_field_sram0 read 56.2 ps at FF after
# extraction against 55.5 on the estimate. Where the two bounds leave no room, the FF bound wins and the SS lead is
# kept as long as it can be, since hold at SRAM inputs binds at FF.
# A flow variant may set the SS aim, floor and ceiling by SRAM_LEAD_PS, SRAM_LEAD_FLOOR_PS and
# SRAM_LEAD_CEILING_PS, and list the buffers tried beside the SRAM by SRAM_LEAD_DRIVES (below); the values below
# are the released ones, and the released flow tries no other buffer.
proc sram_lead_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [expr {double($::env($name))}]
    }
    return $default
}
set lead [sram_lead_setting SRAM_LEAD_PS 66.0]
set lead_floor [sram_lead_setting SRAM_LEAD_FLOOR_PS 60.0]
set lead_ceiling [sram_lead_setting SRAM_LEAD_CEILING_PS 76.0]
set lead_fast_ceiling 50.0
set tap_master [$db findMaster BUFx16f_ASAP7_75t_R]
set branch_master [$db findMaster BUFx4_ASAP7_75t_R]
set delay_cell BUFx2_ASAP7_75t_R
set delay_master [$db findMaster $delay_cell]
set registers [dict get [::clock_arrival_ps::register_pins] clk]

# Measure an SRAM clock pin's arrival at SS and at FF after an edit of its branch
proc sram_arrivals {pin} {
    estimate_parasitics -placement
    return [list [::clock_arrival_ps::at_pin $pin clk slow] [::clock_arrival_ps::at_pin $pin clk fast]]
}

# Move a buffer's input to another net
proc move_input {inst net} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
}

# Add a clock buffer with its own output net
proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Take a branch's delay buffers out, so that the SRAM's buffer hangs on the tap buffer again
proc clear_padding {tap drive delays} {
    move_input $drive [[$tap findITerm Y] getNet]
    foreach delay $delays {
        set net [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
    }
}

set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set sram [$block findInst $inst_name]
    set sram_pin [$sram findITerm $pin_name]
    set timing_pin [::clock_arrival_ps::sta_pin $sram_pin]
    set neighbours [::clock_arrival_ps::macro_neighbours $inst_name $registers]
    set around [lindex [::clock_arrival_ps::summary $neighbours clk slow] 2]
    set around_fast [lindex [::clock_arrival_ps::summary $neighbours clk fast] 2]
    if {$around eq "" || $around_fast eq ""} {
        error "clock_tree_finish: no clk registers found around $inst_name"
    }
    set target [expr {$around - $lead}]

    # Place the SRAM's buffer just outside the SRAM edge that carries the pin
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    set box [$sram getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    set drive_x [expr {$edge + $side * 3 * $dbu}]
    set drive_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $dbu)}]
    set drive [add_cell $branch_master sram_clock_drive_$index $drive_x $drive_y]
    $sram_pin connect [[$drive findITerm Y] getNet]
    set tap [add_cell $tap_master sram_clock_tap_$index $drive_x $drive_y]
    [$drive findITerm A] connect [[$tap findITerm Y] getNet]

    # Rank the taps by a pessimistic arrival at the SRAM: tap arrival, two buffers and the wire between them
    # A tap that turns out early costs one delay buffer for every 24 ps, a late one cannot be mended.
    set ranked {}
    foreach candidate $taps {
        lassign $candidate net arrival points
        set nearest {}
        foreach point $points {
            lassign $point x y
            set distance [expr {(abs($x - $drive_x) + abs($y - $drive_y)) / double($dbu)}]
            if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $x $y]
            }
        }
        lassign $nearest distance x y
        set estimate [expr {$arrival + 80.0 + 0.8 * $distance}]
        if {$estimate <= $target} {
            lappend ranked [list $estimate $net $x $y]
        }
    }

    # Try taps from the latest estimate down. On each, pad the branch with delay buffers beside the SRAM's buffer
    # until both leads are under their ceilings; the first whose SS lead is then at least the floor is kept.
    # Failing that, of the tries whose leads are under both ceilings the one with the longest SS lead is kept, and
    # with none such, the one with the shortest FF lead.
    set best {}
    set tries 0
    foreach candidate [lsort -real -decreasing -index 0 $ranked] {
        lassign $candidate estimate net x y
        move_input $tap $net
        $tap setLocation $x $y
        lassign [sram_arrivals $timing_pin] arrival arrival_fast
        if {$arrival eq "" || $arrival_fast eq ""} {
            continue
        }
        set delays {}
        while {($around - $arrival > $lead_ceiling || $around_fast - $arrival_fast > $lead_fast_ceiling)
                && [llength $delays] < 8} {
            set padding [llength $delays]
            set delay [add_cell $delay_master sram_clock_delay_${index}_$padding \
                [expr {$drive_x + $side * ($padding + 2) * $dbu}] $drive_y]
            [$delay findITerm A] connect [[$drive findITerm A] getNet]
            move_input $drive [[$delay findITerm Y] getNet]
            lappend delays $delay
            lassign [sram_arrivals $timing_pin] arrival arrival_fast
        }
        set lead_slow [expr {$around - $arrival}]
        set lead_fast [expr {$around_fast - $arrival_fast}]
        puts [format "clock_tree_finish: %s tried %s with %d delay buffers, lead %.1f ps at SS, %.1f ps at FF" \
            $inst_name [$net getName] [llength $delays] $lead_slow $lead_fast]
        clear_padding $tap $drive $delays
        set under [expr {$lead_slow <= $lead_ceiling && $lead_fast <= $lead_fast_ceiling}]
        set result [list $net $x $y [llength $delays] $lead_slow $lead_fast $under]
        if {$under && $lead_slow >= $lead_floor} {
            set best $result
            break
        }
        if {![llength $best]
                || ($under && (![lindex $best 6] || $lead_slow > [lindex $best 4]))
                || (!$under && ![lindex $best 6] && $lead_fast < [lindex $best 5])} {
            set best $result
        }
        if {[incr tries] >= 8} {
            break
        }
    }
    if {![llength $best]} {
        error "clock_tree_finish: no tap reaches $inst_name"
    }

    # Build the kept branch again
    lassign $best net x y padding
    move_input $tap $net
    $tap setLocation $x $y
    for {set count 0} {$count < $padding} {incr count} {
        set delay [add_cell $delay_master sram_clock_delay_${index}_$count \
            [expr {$drive_x + $side * ($count + 2) * $dbu}] $drive_y]
        [$delay findITerm A] connect [[$drive findITerm A] getNet]
        move_input $drive [[$delay findITerm Y] getNet]
    }
    lassign [sram_arrivals $timing_pin] arrival arrival_fast

    # Trim the lead by the size of the SRAM's buffer
    # A delay buffer moves the lead by about 24 ps at SS, more than a window of 12 ps, so padding alone can leave it
    # under the floor. The SRAM's clock pin is a heavy load, so the buffer that drives it sets much of the branch's
    # delay: on run g4's tree, one SRAM's lead read 59.8 ps with a BUFx4, 69.6 with a BUFx4f, 72.1 with a BUFx5 and
    # 82.9 with a BUFx6f. Where SRAM_LEAD_DRIVES lists buffers, each is tried in the kept branch, and the one whose SS
    # lead is nearest the aim with both leads under their ceilings is kept (the BUFx4 where none is). Only buffers
    # at least as strong as the BUFx4 are listed, so that the pin's slew gets no worse.
    if {[info exists ::env(SRAM_LEAD_DRIVES)] && [string trim $::env(SRAM_LEAD_DRIVES)] ne ""} {
        set kept_under [expr {$around - $arrival <= $lead_ceiling && $around_fast - $arrival_fast <= $lead_fast_ceiling}]
        set kept [list [$branch_master getName] $arrival $arrival_fast]
        foreach drive_name $::env(SRAM_LEAD_DRIVES) {
            set drive_master [$db findMaster $drive_name]
            if {$drive_master eq "NULL"} {
                error "clock_tree_finish: no cell $drive_name in SRAM_LEAD_DRIVES"
            }
            $drive swapMaster $drive_master
            lassign [sram_arrivals $timing_pin] try_arrival try_arrival_fast
            set try_slow [expr {$around - $try_arrival}]
            set try_fast [expr {$around_fast - $try_arrival_fast}]
            set under [expr {$try_slow <= $lead_ceiling && $try_fast <= $lead_fast_ceiling}]
            puts [format "clock_tree_finish: %s with a %s beside it, lead %.1f ps at SS, %.1f ps at FF%s" \
                $inst_name $drive_name $try_slow $try_fast [expr {$under ? "" : ", over a ceiling"}]]
            if {$under && (!$kept_under || abs($try_slow - $lead) < abs($around - [lindex $kept 1] - $lead))} {
                set kept [list $drive_name $try_arrival $try_arrival_fast]
                set kept_under 1
            }
        }
        $drive swapMaster [$db findMaster [lindex $kept 0]]
        lassign [sram_arrivals $timing_pin] arrival arrival_fast
        puts "clock_tree_finish: $inst_name keeps a [lindex $kept 0] beside it"
    }
    puts [format "clock_tree_finish: %s on %s with %d delay buffers, arrival %.1f ps, registers around it %.1f ps, lead %.1f ps at SS, %.1f ps at FF" \
        $inst_name [$net getName] $padding $arrival $around [expr {$around - $arrival}] [expr {$around_fast - $arrival_fast}]]
    incr index
}

# Balance the two trees
# Every register crossing is timed as one clk cycle, so the mean insertion delays of clk and axi_clk are kept within
# 30 ps of each other at both corners. Delay buffers go between the earlier clock's port and its root buffer, one at
# a time, placed next to the port. The gap is balanced on its mean over SS and FF, because the delay buffers are
# relatively slower at SS, and a chain matched at SS alone left axi_clk 27.5 ps early at FF after extraction.
set delay_count 0
while {1} {
    set gap_slow [expr {[tree_mean clk slow] - [tree_mean axi_clk slow]}]
    set gap_fast [expr {[tree_mean clk fast] - [tree_mean axi_clk fast]}]
    set gap [expr {($gap_slow + $gap_fast) / 2.0}]
    puts [format "clock_tree_finish: clk mean minus axi_clk mean %.1f ps at SS, %.1f ps at FF after %d delay buffers" \
        $gap_slow $gap_fast $delay_count]
    if {abs($gap) <= 10.0} {
        break
    }
    if {$delay_count >= 24} {
        error "clock_tree_finish: the trees are still [format %.1f $gap] ps apart after $delay_count delay buffers"
    }
    set early [expr {$gap > 0 ? "axi_clk" : "clk"}]
    set port [$block findBTerm $early]
    lassign [$port getFirstPinLocation] found port_x port_y
    set x [expr {max($port_x, [$core xMin]) + (2 + $delay_count) * $dbu}]
    insert_buffer -buffer_cell $delay_cell -net [[$port getNet] getName] \
        -location [list [microns $x] [microns $port_y]] -buffer_name ${early}_delay_$delay_count
    estimate_parasitics -placement
    incr delay_count
}

global_connect
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# Report worst and total slack, setup at SS and hold at FF
proc report_corners {label} {
    foreach {corner side} {slow max fast min} {
        set scene [sta::find_scene $corner]
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        puts [format "clock_tree_finish: %s %s %s worst %.1f ps, total %.1f ps" $label $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
}
report_corners "before repair"

# Measure the worst hold slack at the SRAM inputs, in ps
proc sram_input_hold {} {
    set worst {}
    foreach entry $::sram_clock_pins {
        foreach pin [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "direction==input"] {
            if {[get_property $pin is_clock]} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Repair setup and hold
# The SRAM inputs are repaired to a larger hold margin than the rest, by a larger hold uncertainty on the SRAM clock
# pins while repair runs, because a lead that comes out short after extraction takes hold slack from all of an
# SRAM's inputs at once.
set sram_pins [lmap entry $::sram_clock_pins {get_pins [lindex $entry 0]/[lindex $entry 1]}]
set sram_uncertainty [expr {8.0 + $::env(CLOCK_TREE_SRAM_HOLD_MARGIN) - $::env(CLOCK_TREE_HOLD_MARGIN)}]
puts [format "clock_tree_finish: SRAM input hold worst %.1f ps before repair" [sram_input_hold]]
set_clock_uncertainty -hold $sram_uncertainty $sram_pins
puts [format "clock_tree_finish: SRAM input hold worst %.1f ps with %.0f ps of uncertainty on the SRAM clock pins" \
    [sram_input_hold] $sram_uncertainty]
set ::env(HOLD_SLACK_MARGIN) $::env(CLOCK_TREE_HOLD_MARGIN)
repair_timing_helper
unset_clock_uncertainty -hold $sram_pins
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
puts [format "clock_tree_finish: SRAM input hold worst %.1f ps after repair" [sram_input_hold]]
report_design_area

# Write the worst paths and the trees' arrivals
set report [file join $::env(REPORTS_DIR) 4_cts_repaired.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout} > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
foreach clock {clk axi_clk} {
    foreach corner {slow fast} {
        lassign [::clock_arrival_ps::summary [dict get [::clock_arrival_ps::register_pins] $clock] $clock $corner] \
            count minimum mean maximum
        puts [format "clock_tree_finish: %s at %s: %d registers, arrival %.1f / %.1f / %.1f ps" $clock $corner \
            $count $minimum $mean $maximum]
    }
}
