# Scan shift netlist and chain table

set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_SIM_DIR)
set model_dir $::env(SCAN_MODEL_DIR)
set chain_count 8

puts "scan_shift_netlist: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Write the netlist without the physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} \
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan_shift_netlist: wrote $out_dir/netlist.v"

# Find the modules that the kit's RVT models and the SRAM models give
set modelled [dict create]
foreach file [concat [glob -nocomplain $model_dir/*_RVT_TT_*.v] [glob -nocomplain $::env(SRAM_MODEL_DIR)/*.sv]] {
    set handle [open $file]
    foreach {- module} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
        dict set modelled $module $file
    }
    close $handle
}

# Give each LVT and SLVT cell a model that instantiates its RVT twin
# The kit ships behavioural models for the RVT cells only, and the flavours share one function.
set used [dict create]
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set handle [open $out_dir/flavours.v w]
puts $handle "// LVT and SLVT cells as their RVT twins, written by scripts/scan_shift_netlist.tcl\n"
set missing {}
foreach name [lsort [dict keys $used]] {
    if {$name in $physical || [dict exists $modelled $name]} continue
    set twin [regsub {_ASAP7_75t_(L|SL|SRAM)$} $name _ASAP7_75t_R]
    if {$twin eq $name || ![dict exists $modelled $twin]} {
        lappend missing $name
        continue
    }
    set ports {}
    set declarations {}
    foreach mterm [[dict get $used $name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set port [$mterm getName]
        lappend ports $port
        lappend declarations "  [string tolower [$mterm getIoType]] $port;"
    }
    puts $handle "module $name ([join $ports {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  $twin u_cell ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
    puts $handle "endmodule\n"
}
close $handle
if {[llength $missing]} {
    error "scan_shift_netlist: no model for [join $missing {, }]"
}

# Trace each chain back from scan_out through registers, latches and repeaters
# A chain that does not reach its scan_in gets length -1, which the testbench reports as a miss.
proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

set traced [dict create]
set handle [open $out_dir/chains.svh w]
puts $handle "// Chain lengths and inversions of [file tail $odb_file], written by scripts/scan_shift_netlist.tcl"
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set latches 0
    set reached 0
    set visited [dict create]
    while {$net ne "NULL"} {
        if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            set reached 1
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $visited [$inst getName]]} break
        dict set visited [$inst getName] 1
        if {[string match SDF* $master]} {
            incr length
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^D[HL]L} $master]} {
            incr latches
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[string match *INV* $master]} {
                incr inversions
            }
            set net [[pin_of $inst INPUT] getNet]
        } else {
            break
        }
    }
    if {!$reached} {
        puts "scan_shift_netlist: chain $chain does not trace back to scan_in\[$chain\]"
        set length -1
    }
    set sense [expr {$inversions % 2 ? "inverting" : "not inverting"}]
    puts "scan_shift_netlist: chain $chain: $length registers, $latches latches, $sense"
    dict set traced $chain [list $length $latches [expr {$inversions % 2}]]
    set longest [expr {max($longest, $length)}]
    puts $handle "`define CHAIN_LENGTH_$chain $length"
    puts $handle "`define CHAIN_INVERTS_$chain 1'b[expr {$inversions % 2}]"
}

# Shift long enough for every chain, or for all registers in one chain when none could be traced
if {$longest <= 0} {
    set longest [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
}
puts $handle "`define CHAIN_LONGEST $longest"
close $handle

# Read the chain view for the register check, when one is given
# A line that cannot be checked is counted as a problem rather than stopping here, so the end-to-end check still
# runs and the testbench fails the register check with the count.
if {[info exists ::env(SCAN_VIEW)]} {
    set view_file $::env(SCAN_VIEW)
    puts "scan_shift_netlist: reading the chain view $view_file"

    # Name the instances as the view does
    set by_name [dict create]
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ ""} [$inst getName]] $inst
    }

    # Parse the chain lines and the cell lines under them
    set problems {}
    set declared [dict create]
    set seen [dict create]
    set listed [dict create]
    set elements {}
    set chain -1
    set line_number 0
    set view [open $view_file]
    while {[gets $view line] >= 0} {
        incr line_number
        if {[string match "#*" $line]} continue

        if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] cells (\d+) latches (\d+) out_sense (true|inverted)$} \
                $line - chain in_bit out_bit cells latches out_sense]} {
            if {$chain >= $chain_count || $in_bit != $chain || $out_bit != $chain || [dict exists $declared $chain]} {
                lappend problems "line $line_number: chain $chain is out of range, repeated or on other ports"
                set chain -1
                continue
            }
            dict set declared $chain [list $cells $latches [expr {$out_sense eq "inverted"}]]
            dict set seen $chain {0 0}
            continue
        }

        if {![regexp {^(\d+) (\d+|-) (\S+) (\S+) (\S+) (true|inverted)$} $line - line_chain position name cell clock sense]} {
            lappend problems "line $line_number is neither a chain line nor a cell line: $line"
            continue
        }
        if {$line_chain != $chain} {
            lappend problems "line $line_number: $name is not under the line of its chain $line_chain"
            continue
        }
        lassign [dict get $seen $chain] cells_seen latches_seen
        if {$position eq "-"} {
            incr latches_seen
        } else {
            incr cells_seen
        }
        dict set seen $chain [list $cells_seen $latches_seen]
        if {$position ne "-" && $position != $cells_seen} {
            lappend problems "line $line_number: $name is at position $position, after $cells_seen cells"
            continue
        }
        if {[dict exists $listed $name]} {
            lappend problems "line $line_number: $name is listed twice"
            continue
        }
        dict set listed $name 1
        if {![dict exists $by_name $name]} {
            lappend problems "line $line_number: $name is not in the netlist"
            continue
        }

        # Check the cell type, which decides how the stored value is read
        set inst [dict get $by_name $name]
        set master [$inst getMaster]
        if {[$master getName] ne $cell} {
            lappend problems "line $line_number: $name is [$master getName] in the netlist, $cell in the view"
            continue
        }
        set kind_ok [expr {$position eq "-" ? [regexp {^D[HL]L} $cell] : [string match SDF* $cell]}]
        if {!$kind_ok} {
            lappend problems "line $line_number: $name ($cell) is not a [expr {$position eq "-" ? "latch" : "scan cell"}]"
            continue
        }
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
                lappend outputs [$mterm getName]
            }
        }
        if {$outputs ni {Q QN}} {
            lappend problems "line $line_number: $name ($cell) has outputs [join $outputs {, }], not one Q or QN"
            continue
        }

        # Write one comparison for the testbench
        # A latch holds the bit of the scan cell before it, because the clocks stop low after a whole cycle: a
        # low-transparent latch then follows that cell, and a high-transparent one closed on that cell's new value.
        if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
            set identifier $name
        } else {
            set identifier "\\$name "
        }
        lappend elements [format {compare_element(%d, %d, 1'b%d, "%s", 1'b%d, dut.%s.%s, 1'b%d);} $chain $cells_seen \
            [expr {$position eq "-"}] $name [expr {$sense eq "inverted"}] $identifier $outputs [expr {$outputs eq "QN"}]]
    }
    close $view

    # Hold the view's chains to the traced ones
    set view_longest 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {![dict exists $declared $chain]} {
            lappend problems "chain $chain has no chain line"
            continue
        }
        lassign [dict get $declared $chain] cells latches out_inverted
        lassign [dict get $seen $chain] cells_seen latches_seen
        lassign [dict get $traced $chain] traced_length traced_latches traced_inverted
        if {$cells != $cells_seen || $latches != $latches_seen} {
            lappend problems "chain $chain: the chain line gives $cells cells and $latches latches,\
                $cells_seen and $latches_seen are listed"
        }
        if {$cells_seen != $traced_length || $latches_seen != $traced_latches || $out_inverted != $traced_inverted} {
            lappend problems "chain $chain: the view lists $cells_seen cells, $latches_seen latches,\
                [expr {$out_inverted ? "inverted" : "true"}] at scan_out; the netlist traces $traced_length,\
                $traced_latches, [expr {$traced_inverted ? "inverted" : "true"}]"
        }
        set view_longest [expr {max($view_longest, $cells_seen)}]
    }

    # Find the scan cells that the view leaves out
    set unlisted {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $listed $name]} {
            lappend unlisted $name
        }
    }
    if {[llength $unlisted]} {
        lappend problems "[llength $unlisted] scan cells of the netlist are not in the view, the first is\
            [lindex $unlisted 0]"
    }

    # Report the first problems and write the comparisons
    foreach problem [lrange $problems 0 9] {
        puts "scan_shift_netlist: view problem: $problem"
    }
    if {[llength $problems] > 10} {
        puts "scan_shift_netlist: view problem: [expr {[llength $problems] - 10}] more"
    }
    set handle [open $out_dir/view.svh w]
    puts $handle "// Chain view [file tail $view_file] for the register check, written by scripts/scan_shift_netlist.tcl"
    puts $handle "`define VIEW_FILE \"$view_file\""
    puts $handle "`define VIEW_SHIFTS [expr {max($view_longest, 1)}]"
    puts $handle "`define VIEW_ELEMENTS [llength $elements]"
    puts $handle "`define VIEW_PROBLEMS [llength $problems]"
    close $handle
    set handle [open $out_dir/view_elements.svh w]
    puts $handle [join $elements \n]
    close $handle
    puts "scan_shift_netlist: chain view: [llength $elements] registers and latches to compare,\
        [llength $problems] problems"
}
