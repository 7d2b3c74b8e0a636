# Clock arrival helpers

namespace eval ::clock_arrival_ps {}

# Measure a clock's rising edge at an STA pin, in ps, for one corner ("" takes the only one); empty if none arrives
# The figure is the mean of the early and the late arrival, so the 5% early and late derates cancel.
proc ::clock_arrival_ps::at_pin {pin clock {corner ""}} {
    # Asking for the pin's arrival brings the timing graph up to date as far as the pin
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} {
                continue
            }
            if {$path_clock ne $clock || ($corner ne "" && $path_corner ne $corner)} {
                continue
            }
            set edge_time [[sta::find_clock $clock] time rise]
            lappend times [expr {([$path arrival] - $edge_time) * 1e12}]
        }
        $paths finish
    }
    if {![llength $times]} {
        return {}
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Find the STA pin of a database pin
proc ::clock_arrival_ps::sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock_arrival: no timing pin $name"
    }
    return $pin
}

# List the register clock pins of each propagated clock, macros left out: {clock {pin ...}}
proc ::clock_arrival_ps::register_pins {} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        set clocks {}
        while {[$paths has_next]} {
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [[$paths next] tag] -> clock]} {
                lappend clocks $clock
            }
        }
        $paths finish
        foreach clock [lsort -unique $clocks] {
            dict lappend found $clock $pin
        }
    }
    return $found
}

# Give the count, min, mean and max arrival over a list of pins, skipping pins that the clock does not reach
proc ::clock_arrival_ps::summary {pins clock {corner ""}} {
    set times {}
    foreach pin $pins {
        set time [at_pin $pin $clock $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# List the clock pins of the macros, found from their Liberty views: {{instance pin} ...}
# With two corners loaded, each Liberty pin is found twice.
proc ::clock_arrival_ps::macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach lib_pin [get_lib_pins -quiet [$master getName]/*] {
            if {[get_property $lib_pin is_clock]} {
                lappend found [list [$inst getName] [get_name $lib_pin]]
            }
        }
    }
    return [lsort -unique $found]
}

# List the register clock pins that launch into a macro's inputs or capture from its outputs
proc ::clock_arrival_ps::macro_neighbours {inst_name register_pins} {
    set cell [get_cells $inst_name]
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    set instances {}
    if {[llength $inputs]} {
        foreach inst [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
            lappend instances [get_full_name $inst]
        }
    }
    if {[llength $outputs]} {
        foreach inst [get_fanout -from $outputs -endpoints_only -flat -only_cells] {
            lappend instances [get_full_name $inst]
        }
    }
    set instances [lsort -unique $instances]
    set neighbours {}
    foreach pin $register_pins {
        if {[lsearch -sorted $instances [get_full_name [$pin instance]]] >= 0} {
            lappend neighbours $pin
        }
    }
    return $neighbours
}

# Estimate clock wires as extraction reads them
# Clock nets route with double spacing, so extraction reads less capacitance than the M5 layer figure. Fitted on
# r5 (every register and SRAM clock pin, placement estimate against extracted arrival), 19.3 ohm/um and
# 0.115 fF/um leave a mean error of about 1 ps at SS and FF, where the M5 figure read the registers 46 ps late at
# SS and 24 ps late at FF.
proc ::clock_arrival_ps::set_clock_wire_rc {} {
    set_wire_rc -clock -resistance 0.0193 -capacitance 0.115
}
