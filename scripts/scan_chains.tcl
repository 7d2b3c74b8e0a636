# Scan chain order

set odb_file $::env(SCAN_ODB)
set out_file $::env(SCAN_CHAINS_FILE)
set chain_count 8

read_db $odb_file
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}
proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            return $iterm
        }
    }
    return ""
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[signal_input $inst] getNet]
        } else {
            break
        }
    }
    error "scan_chains: the clock of [[$iterm getInst] getName] reaches no port"
}

# Walk each chain back from scan_out to scan_in, then list it forward
set handle [open $out_file w]
puts $handle "# Scan chains of mistley_tme, from scan_in to scan_out"
puts $handle "# Written by scripts/scan_chains.tcl from the final database; do not edit by hand."
puts $handle "# A chain line gives the chain, its ports, its scan cells and lockup latches, and the sense at scan_out."
puts $handle "# A cell line gives the chain, the position from scan_in, the instance as in the netlist, the cell, its clock port"
puts $handle "# and its sense: the value that it holds after a shift, against the bit that entered at scan_in (true or inverted)."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set elements {}
    while {1} {
        if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} break
        set driver [driver_of $net]
        if {$driver eq "" || [llength $elements] > 5000} {
            error "scan_chains: chain $chain does not trace back to scan_in\[$chain\]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set input [$inst findITerm SI]
        } elseif {[regexp {^D[HL]L} $master]} {
            set input [$inst findITerm D]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set input [signal_input $inst]
        } else {
            error "scan_chains: chain $chain passes through [$inst getName] ($master)"
        }
        lappend elements $inst
        set net [$input getNet]
    }

    # Count the inversions from scan_in: each scan cell's QN and each inverter
    set inversions 0
    set cells 0
    set latches 0
    set lines {}
    foreach inst [lreverse $elements] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} continue
        if {[string match INV* $master]} {
            incr inversions
            continue
        }
        set sense [expr {$inversions % 2 ? "inverted" : "true"}]
        if {[string match SDF* $master]} {
            incr cells
            incr inversions
            set position $cells
        } else {
            incr latches
            set position "-"
        }
        lappend lines [format "%d %s %s %s %s %s" $chain $position [string map {\\ ""} [$inst getName]] $master \
            [clock_port [$inst findITerm CLK]] $sense]
    }
    set out_sense [expr {$inversions % 2 ? "inverted" : "true"}]
    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] cells $cells latches $latches out_sense $out_sense"
    puts $handle [join $lines \n]
    puts "scan_chains: chain $chain: $cells scan cells, $latches lockup latches, $out_sense at scan_out"
}
close $handle
puts "scan_chains: wrote $out_file"
