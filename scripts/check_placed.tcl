# Placed design gate
#
# Run through the flow's run target (make check-placed), which puts the platform's libraries in the environment.
# GATE_ODB names the database and GATE_SDC the constraints, read here as written so that a constraint matching
# nothing prints its STA warning into this log. The Makefile fails on those warnings and on a missing last line.

source $::env(SCRIPTS_DIR)/util.tcl

set failures 0

proc gate {name ok detail} {
    global failures
    if {$ok} {
        puts "check_placed: PASS $name: $detail"
    } else {
        puts "check_placed: FAIL $name: $detail"
        incr failures
    }
}

# Read the database, libraries and constraints
puts "check_placed: reading $::env(GATE_ODB)"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)
puts "check_placed: reading $::env(GATE_SDC)"
read_sdc $::env(GATE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Unconstrained endpoints, unclocked registers and ports without a budget
puts "check_placed: check_setup"
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -multiple_clock -loops -generated_clocks]
gate timing_setup [expr {$setup_clean}] "check_setup reports [expr {$setup_clean ? {nothing} : {the lines above}}]"

# Legal standard cells
set placement_legal [expr {![catch {check_placement -verbose} message]}]
gate placement $placement_legal "check_placement [expr {$placement_legal ? {found every cell legal} : $message}]"

# Macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
gate macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set apart 1
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            set apart 0
        }
    }
    gate macro [expr {$inside && $fixed && $apart}] \
        "[$inst getName] [$inst getPlacementStatus], inside core $inside, clear of other macros $apart"
}

# Supplies reach every cell and macro
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        gate supply_$net_name 0 "no net $net_name"
        continue
    }
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set signal [[$iterm getMTerm] getSigType]
            if {($net_name eq "VDD" && $signal eq "POWER") || ($net_name eq "VSS" && $signal eq "GROUND")} {
                if {[$iterm getNet] ne $net} {
                    incr loose
                }
            }
        }
    }
    gate supply_pins_$net_name [expr {$loose == 0}] "$loose supply pins not on $net_name"
    set grid_clean [expr {![catch {check_power_grid -net $net_name} message]}]
    gate supply_grid_$net_name $grid_clean "check_power_grid on $net_name [expr {$grid_clean ? {found every instance connected} : $message}]"
}

if {$failures} {
    puts "check_placed: $failures failed"
    exit 1
}
puts "check_placed: all passed"
