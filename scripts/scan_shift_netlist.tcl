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
