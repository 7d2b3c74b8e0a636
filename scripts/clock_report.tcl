# Clock tree report
#
# Run: openroad -no_init -no_splash -exit scripts/clock_report.tcl
# with CLOCK_REPORT_ODB set to the database and CLOCK_REPORT_CORNER to slow or fast. CLOCK_REPORT_SPEF names the
# parasitics; without it a .spef of the database's name beside it is read, else wires are estimated from placement
# (clock wires as the flow estimates them after the tree is built).

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow clock_arrival.tcl]

proc fail_now {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach name {CLOCK_REPORT_ODB CLOCK_REPORT_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "set $name"
    }
}
set odb $::env(CLOCK_REPORT_ODB)
set corner $::env(CLOCK_REPORT_CORNER)
if {![file exists $odb]} {
    fail_now "no database $odb"
}

# Pick the corner
# The plan's SRAM lead is about 60 ps at SS and shrinks to about 35 ps at FF.
switch -- $corner {
    slow { set process SS; set planned_lead 60.0 }
    fast { set process FF; set planned_lead 35.0 }
    default { fail_now "corner must be slow or fast, not $corner" }
}
set lead_tolerance 20.0
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir [file join $flow_home platforms asap7 lib NLDM]

# Read the database
puts "clock_report: reading $odb at the $corner corner"
read_db $odb

# Read every flavour's libraries once the database is in
# A leakage-recovered database holds cells of the SRAM flavour, whose arcs are lost if the Liberty comes first.
# Take the same library releases as the platform, because some groups ship two
foreach flavour {RVT LVT SLVT SRAM} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set files [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]]
        if {[llength $files] != 1} {
            fail_now "expected one $group $flavour $process library, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty [file join $library_dir $sram.lib]
}

# Read the constraints and parasitics
set ::clock_tree_built 1
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
read_sdc [file join $project_root constraints func$sdc_suffix.sdc]
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : "[file rootname $odb].spef"}]
if {[file exists $spef]} {
    puts "clock_report: reading $spef"
    read_spef $spef
} else {
    puts "clock_report: no parasitics file, estimating wires from placement"
    source [file join $flow_home platforms asap7 setRC.tcl]
    ::clock_arrival_ps::set_clock_wire_rc
    estimate_parasitics -placement
}
set extracted [file exists $spef]

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "clock_report: ok    $message"
    } else {
        puts "clock_report: FAIL  $message"
        incr failures
    }
}

# Check that each tree is built
# A built tree leaves nothing on the clock port's own net but the root buffer.
set block [ord::get_db_block]
foreach clock {clk axi_clk} {
    set net [[$block findBTerm $clock] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            incr sinks
        }
    }
    check [expr {$sinks == 0}] "$clock port net [$net getName] drives $sinks register or macro clock pins directly"
}

# Measure the register trees
puts "clock_report: arrival is the mean of early and late arrival of the rising edge, in ps"
set registers [::clock_arrival_ps::register_pins]
puts [format "clock_report: %-10s %6s %8s %8s %8s %8s" clock pins min mean max skew]
foreach clock {clk axi_clk} {
    if {![dict exists $registers $clock]} {
        fail_now "no register is clocked by $clock"
    }
    set summary [::clock_arrival_ps::summary [dict get $registers $clock] $clock]
    if {![llength $summary]} {
        fail_now "no arrival measured at the $clock registers"
    }
    lassign $summary count minimum mean maximum
    set tree_mean($clock) $mean
    puts [format "clock_report: %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $count $minimum $mean $maximum \
        [expr {$maximum - $minimum}]]
}

# Compare the two trees
set difference [expr {$tree_mean(axi_clk) - $tree_mean(clk)}]
check [expr {abs($difference) <= 30.0}] [format "axi_clk mean minus clk mean %.1f ps (within 30)" $difference]

# Measure the SRAM taps against the registers around each SRAM
set macro_pins [::clock_arrival_ps::macro_clock_pins]
if {![llength $macro_pins]} {
    fail_now "no SRAM clock pins found"
}
puts [format "clock_report: %-28s %8s %10s %10s %8s" SRAM arrival neighbours "their mean" lead]
foreach entry $macro_pins {
    lassign $entry inst_name pin_name
    set arrival [::clock_arrival_ps::at_pin [get_pins $inst_name/$pin_name] clk]
    set neighbours [::clock_arrival_ps::macro_neighbours $inst_name [dict get $registers clk]]
    set around [::clock_arrival_ps::summary $neighbours clk]
    if {$arrival eq "" || ![llength $around]} {
        check 0 "$inst_name/$pin_name has no clk arrival or no clk registers around it"
        continue
    }
    set lead [expr {[lindex $around 2] - $arrival}]
    puts [format "clock_report: %-28s %8.1f %10d %10.1f %8.1f" $inst_name/$pin_name $arrival [lindex $around 0] \
        [lindex $around 2] $lead]
    check [expr {abs($lead - $planned_lead) <= $lead_tolerance}] \
        [format "%s lead %.1f ps (%.0f +- %.0f at %s)" $inst_name $lead $planned_lead $lead_tolerance $corner]
}

# Measure hold at the SRAM inputs
# At FF on extracted parasitics every SRAM input keeps 17 ps of hold slack. That is the largest drift of an SRAM lead
# from the tree's estimate to extraction seen so far (r4), so a lead that moves as far again still leaves hold met.
set hold_floor 17.0
puts [format "clock_report: %-28s %8s %12s" SRAM inputs "worst hold"]
foreach entry $macro_pins {
    set inst_name [lindex $entry 0]
    set worst {}
    set count 0
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || ![string is double $slack] || $slack > 1e20} {
            continue
        }
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        check 0 "$inst_name has no timed input"
        continue
    }
    puts [format "clock_report: %-28s %8d %12.1f" $inst_name $count $worst]
    if {$corner eq "fast" && $extracted} {
        check [expr {$worst >= $hold_floor}] \
            [format "%s input hold %.1f ps (at least %.0f at fast, extracted)" $inst_name $worst $hold_floor]
    }
}

if {$failures} {
    puts "clock_report: FAIL ($failures)"
    exit 1
}
puts "clock_report: PASS"
