# Port cones under their pins

# Move the control ports' registers, reset AND and enable roots to their pins
# At 800 ps the ready and valid ports keep little of their budgets, so each output's register and the gates between
# it and the pin, and the first gates behind each ready and valid input, are put at the pin after global placement.
# Detailed placement then legalizes them there, and repair builds the enable trees from those roots.
# Each scan_out bit is a functional output too (Mistley-TME interface specification, section Ports). Its register is
# the chain's last one, which the stitch takes from wherever the registers with a reset lie. Run g2 left two of them
# 132 and 137 um from their pins, and their arcs missed the 400 ps budget by 6.4 and 4.3 ps. At the pin the distance
# moves from the port budget to the register's own paths inside the block, which have the whole cycle.
set port_outputs {win_row_ready ctu_ready fld_ready win_req_valid hop_valid}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend port_outputs "scan_out\[$chain\]"
}
set port_inputs {win_req_ready hop_ready fld_valid ctu_valid win_row_valid}
proc port_pin_place {name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inset [expr {2 * [$block getDbUnitsPerMicron]}]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list $x $y]
}

proc signal_inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" \
            && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc move_to {inst place port} {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM}} {
        return 0
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    puts "place_ports: [$inst getName] to $port"
    return 1
}

set moved_cells 0
foreach port $port_outputs {
    set place [port_pin_place $port]
    set nets [list [[$block findBTerm $port] getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq ""} continue

            # Leave a shared gate in place, since its other loads would follow it to the pin
            if {![[$driver getMaster] isSequential] && [llength [$net getITerms]] > 3} continue
            incr moved_cells [move_to $driver $place $port]
            if {![[$driver getMaster] isSequential]} {
                lappend next {*}[signal_inputs $driver]
            }
        }
        set nets [lsort -unique $next]
    }
}
foreach port $port_inputs {
    set place [port_pin_place $port]
    set net [[$block findBTerm $port] getNet]
    foreach level {0 1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} continue
            incr moved_cells [move_to $inst $place $port]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
}
puts "place_ports: $moved_cells cells moved to the control ports"
