# Scan stitch of the grade

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# End every chain on a register with a reset
# The released stitch leaves some chains ending on datapath registers, whose scan_out reads unknown after reset in
# functional mode. Such a chain takes the register with a synchronous reset from the core reset register that lies
# nearest its scan_out pin whose paths have room for the move to the pin, from whichever chain holds it: its
# neighbours there join, it takes the old last register's output, and the port buffer takes its own.
# The flow sources this file inside a proc, so the procs below read the reset register from the global namespace
set ::core_reset ""
foreach inst [$block getInsts] {
    if {[string match {u_core_reset.rst_n_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        set ::core_reset $inst
    }
}
if {$::core_reset eq ""} {
    error "place_stitch: no core reset register u_core_reset.rst_n_q"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Tell whether a register loads a reset value from the core reset register
# Synthesis names each register after its cell type. A reset that takes priority over the enable ($_SDFF_ and
# $_SDFFE_) always loads the register, while one under the enable ($_SDFFCE_) does so only when enabled.
proc has_core_reset {inst} {
    if {![regexp {\$_SDFFE?_P[NP][01]P?_$} [$inst getName]]} {
        return 0
    }
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            set source [net_driver $net]
            if {$source eq ""} continue
            if {$source eq $::core_reset} {
                return 1
            }
            if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} continue
            foreach iterm [$source getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" \
                    && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return 0
}

# Setup slack of a register's D and Q pins at SS, on the placement's wire estimate
# The port stage moves each chain's last register to its scan_out pin (place_ports.tcl), up to about 150 um from its
# logic. Run g3 moved u_picture_control.sad_threshold[6] and [10] there, which feed the select and update loop, and
# the tree's repair left that loop at -79.3 ps. So a chain ends only on a register whose paths keep at least
# chain_end_slack ps here; after global placement (before repair, with ideal clocks) the SAD threshold registers
# read -60 to -8 ps, the statistics counters 14 to 60 ps and start_ignored, settle_count and picture_active 174 to
# 347 ps (run g1's placement).
set ::chain_end_slack 150.0
set ::register_slacks [dict create]
proc register_slack {inst} {
    set name [$inst getName]
    if {![dict exists $::register_slacks $name]} {
        set worst 1e30
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] ni {D Q QN}} continue
            set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                error "place_stitch: no timing pin $name/[[$iterm getMTerm] getName]"
            }
            set slack [get_property $pin slack_max]
            if {$slack < $worst} {
                set worst $slack
            }
        }
        dict set ::register_slacks $name $worst
    }
    return [dict get $::register_slacks $name]
}

set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last_name [lindex $order($chain) end 0]
    set last [$block findInst $last_name]
    if {[has_core_reset $last]} {
        puts "place_stitch: chain $chain ends on $last_name, which has a reset"
        continue
    }

    # Take the register with a reset nearest the chain's scan_out pin, from any chain but not at either end
    # Chains of datapath registers hold none of their own, so the register may come from a neighbouring chain.
    lassign [scan_port_center $block "scan_out\[$chain\]"] port_x port_y
    set pick ""
    set best 0
    for {set donor 0} {$donor < $chain_count} {incr donor} {
        set points $order($donor)
        for {set index 1} {$index < [llength $points] - 1} {incr index} {
            lassign [lindex $points $index] name x y
            if {[dict get $domain_of $name] ne [dict get $domain_of $last_name]} continue
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$pick ne "" && $distance >= $best} continue
            if {![has_core_reset [$block findInst $name]]} continue
            if {[register_slack [$block findInst $name]] < $::chain_end_slack} continue
            set pick [list $donor $index]
            set best $distance
        }
    }
    if {$pick eq ""} {
        error "place_stitch: no register with a reset can end chain $chain"
    }
    lassign $pick donor index
    set point [lindex $order($donor) $index]
    set register [$block findInst [lindex $point 0]]
    set next [$block findInst [lindex $order($donor) [expr {$index + 1}] 0]]
    set port_buffer [$block findInst "scan_out_buffer_$chain"]

    # Join the register's neighbours, then hang it behind the chain's last register
    set before_net [[$register findITerm SI] getNet]
    set last_net [[$last findITerm QN] getNet]
    set register_net [[$register findITerm QN] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $before_net
    [$register findITerm SI] disconnect
    [$register findITerm SI] connect $last_net
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $register_net
    set order($donor) [lreplace $order($donor) $index $index]
    lappend order($chain) $point
    incr moved
    puts [format "place_stitch: chain %d ends on %s, taken from position %d of chain %d, %.1f um from scan_out\[%d\], slack %.1f ps" \
        $chain [$register getName] [expr {$index + 1}] $donor [expr {double($best) / $dbu}] $chain \
        [register_slack $register]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts "place_stitch: chain $chain: [llength $order($chain)] registers"
}
puts "place_stitch: $moved chains given a register with a reset at their end"

source [file join [file dirname [info script]] place_ports.tcl]
