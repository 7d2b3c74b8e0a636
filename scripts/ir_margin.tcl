# Static IR margin at SS

proc fail_now {message} {
    puts "ir_margin: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

foreach name {IR_MARGIN_ODB IR_MARGIN_SOURCES IR_MARGIN_WORK} {
    if {[setting $name ""] eq ""} {
        fail_now "set $name"
    }
}
set odb $::env(IR_MARGIN_ODB)
set spef [setting IR_MARGIN_SPEF "[file rootname $odb].spef"]
set sources_file $::env(IR_MARGIN_SOURCES)
set work $::env(IR_MARGIN_WORK)
set feed [setting IR_MARGIN_FEED top]
if {$feed ni {top pins}} {
    fail_now "IR_MARGIN_FEED must be top or pins, not $feed"
}
foreach file [list $odb $spef $sources_file] {
    if {![file exists $file]} {
        fail_now "no file $file"
    }
}
file mkdir $work

set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set library_dir [file join $platform_dir lib NLDM]

# Solve the rails at the slow corner's supply
# Drops are also given in % of the nominal 0.7 V, so that they compare with sign-off's figure at TT.
set slow_supply 0.63
set nominal_supply 0.7

# Read the database
puts "ir_margin: reading $odb"
read_db $odb
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the feed points
# The sources file is TOML, so it is read by a TOML parser rather than by pattern.
puts "ir_margin: reading feed points from $sources_file"
set parser {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    sources = tomllib.load(file).get("power", {}).get("sources", {})
for rail, points in sources.items():
    for layer, x, y in points:
        print(rail, layer, float(x), float(y))
}
if {[catch {exec python3 -c $parser $sources_file} text]} {
    fail_now "cannot read $sources_file: $text"
}
set points {}
foreach line [split [string trim $text] "\n"] {
    lassign $line rail layer x y
    dict lappend points $rail [list $layer $x $y]
}

# Write one source file for each rail
# Every point must lie on a strap of its own rail, because the solver would otherwise feed the nearest node of the
# rail silently. Each point is a square as wide as the strap under it.
set voltage [dict create VDD $slow_supply VSS 0.0]
foreach rail {VDD VSS} {
    if {![dict exists $points $rail]} {
        fail_now "$sources_file has no $rail points"
    }
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        fail_now "no net $rail"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set lines {}
    foreach point [dict get $points $rail] {
        lassign $point layer x y
        set x_dbu [expr {round($x * $units)}]
        set y_dbu [expr {round($y * $units)}]
        set width 0
        foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
            lassign $strap left bottom right top
            if {$x_dbu >= $left && $x_dbu <= $right && $y_dbu >= $bottom && $y_dbu <= $top} {
                set width [expr {min($right - $left, $top - $bottom) / double($units)}]
                break
            }
        }
        if {$width == 0} {
            fail_now "$rail point ($x, $y) on $layer lies on no $layer strap of $rail"
        }
        lappend lines [format "%.4f,%.4f,%.4f,%.3f" $x $y $width [dict get $voltage $rail]]
    }
    set vsrc($rail) [file join $work $rail.vsrc]
    set file [open $vsrc($rail) w]
    puts $file [join $lines "\n"]
    close $file
    puts "ir_margin: $rail has [llength $lines] feed points"
}

# Read the slow-corner Liberty of every flavour
# A recovered database holds cells of the SRAM flavour, which the flow's own slow corner leaves out. Take the same
# library releases as the platform, because some groups ship two.
foreach flavour {RVT LVT SLVT SRAM} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set files [glob -nocomplain [file join $library_dir asap7sc7p5t_${group}_${flavour}_SS_nldm_$release.lib*]]
        if {[llength $files] != 1} {
            fail_now "expected one $group $flavour SS library, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty [file join $library_dir $sram.lib]
}

# Check that every cell with power has a Liberty view
# A cell without one would draw no current in the analysis.
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
        continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
        if {$missing < 5} {
            puts "ir_margin: [$inst getName] ([$master getName]) has no Liberty view"
        }
        incr missing
    }
}
if {$missing} {
    fail_now "$missing cells have no Liberty view"
}

# Read the layer resistances, constraints and parasitics
source [file join $platform_dir setRC.tcl]
set ::clock_tree_built 1
read_sdc [file join $project_root constraints func.sdc]
puts "ir_margin: reading $spef"
read_spef $spef

# Solve each rail
# The power net's voltage is set for the ground rail too, because the solver turns cell power into current with it.
set_pdnsim_net_voltage -net VDD -voltage $slow_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
if {$feed eq "pins"} {
    puts "ir_margin: feeding each rail at its pin shapes (the stock feed), for comparison only"
}
foreach rail {VDD VSS} {
    set arguments [list -net $rail -error_file [file join $work $rail.rpt] -voltage_file [file join $work $rail.voltages]]
    if {$feed eq "top"} {
        lappend arguments -vsrc $vsrc($rail)
    }
    puts "ir_margin: solving $rail"
    file delete [file join $work $rail.voltages]
    sta::redirect_string_begin
    set failed [catch {analyze_power_grid {*}$arguments} message]
    set report [sta::redirect_string_end]
    puts $report
    if {$failed} {
        fail_now "analysis of $rail did not run: $message"
    }
    foreach {key label pattern} {
        power "total power" {Total power\s*:\s*(\S+)\s*W}
        supply "supply voltage" {Supply voltage\s*:\s*(\S+)\s*V}
        drop "worst drop" {Worstcase IR drop\s*:\s*(\S+)\s*V}
    } {
        if {![regexp $pattern $report -> value] || ![string is double -strict $value]} {
            fail_now "the $rail report gives no $label"
        }
        set result($rail,$key) $value
    }

    # Find the cell with the largest drop
    set file [open [file join $work $rail.voltages]]
    gets $file
    set result($rail,worst) {}
    set largest -1.0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name pin layer x y node_voltage
        set drop [expr {abs($node_voltage - [dict get $voltage $rail])}]
        if {$drop > $largest} {
            set largest $drop
            set result($rail,worst) [list $name $x $y]
        }
    }
    close $file
    if {$result($rail,worst) eq ""} {
        fail_now "the $rail voltage file lists no cell"
    }
}

# Sum the SRAMs' share of the power
set scene [sta::find_scene default]
set sram_power 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_power [expr {$sram_power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    }
}

# Report
foreach rail {VDD VSS} {
    set drop_mv [expr {$result($rail,drop) * 1000.0}]
    lassign $result($rail,worst) name x y
    set inst [$block findInst $name]
    set master [expr {$inst eq "NULL" ? "master not found" : [[$inst getMaster] getName]}]
    puts [format "ir_margin: %s worst drop %.1f mV, %.2f%% of %.1f V (solved at %.2f V)" $rail $drop_mv \
        [expr {100.0 * $result($rail,drop) / $nominal_supply}] $nominal_supply $result(VDD,supply)]
    puts [format "ir_margin: %s worst cell %s (%s) at (%.1f, %.1f) um" $rail $name $master $x $y]
}
puts [format "ir_margin: total power %.0f mW at SS with the default activity, of which SRAMs %.1f mW" \
    [expr {$result(VDD,power) * 1000.0}] [expr {$sram_power * 1000.0}]]
puts "ir_margin: feed [expr {$feed eq "top" ? "at the points of $sources_file" : "at the pin shapes"}]"
