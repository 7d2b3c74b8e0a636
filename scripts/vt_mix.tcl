# Vt mix and leakage of the standard cells
#
# Run: openroad -no_init -no_splash -exit scripts/vt_mix.tcl
# with VT_MIX_ODB set to the database. Macros, fill and decap (LEF class CORE SPACER), taps (CORE WELLTAP) and other
# physical-only cells are left out of the count. Tie cells are counted. Leakage is read from the Liberty of the
# typical corner (TT, the power corner of sign-off) and of the slow corner (SS), with every flavour of the kit.

if {![info exists ::env(VT_MIX_ODB)] || ![file exists $::env(VT_MIX_ODB)]} {
    puts "vt_mix: FAIL set VT_MIX_ODB to a database"
    exit 1
}
puts "vt_mix: reading $::env(VT_MIX_ODB)"
read_db $::env(VT_MIX_ODB)
set block [ord::get_db_block]

# Read the Liberty of both corners
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir [file join $flow_home platforms asap7 lib NLDM]
set flavours {SLVT LVT RVT SRAM}
define_corners typical slow
foreach {corner process} {typical TT slow SS} {
    # Take the same library releases as the platform, because some groups ship two
    foreach flavour $flavours {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set files [glob -nocomplain \
                [file join $library_dir asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release.lib*]]
            if {[llength $files] != 1} {
                puts "vt_mix: FAIL expected one $group $flavour $process library, found [llength $files]"
                exit 1
            }
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner [file join $library_dir $sram.lib]
    }
}

# Sort instances by master class, flavour and role
# Clock tree cells drive a clock net: the tree's buffers and inverters and the clock gates.
set counted {SLVT 0 LVT 0 RVT 0 SRAM 0}
set excluded {}
set unknown {}
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macro
        dict lappend groups SRAMs $inst
        continue
    }
    if {$type eq "CORE_SPACER"} {
        dict incr excluded "fill and decap"
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        dict incr excluded tap
        continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        dict incr excluded "physical only ($type)"
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} {
        dict lappend unknown $name [$inst getName]
        continue
    }
    set flavour [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
    dict incr counted $flavour
    set role logic
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set role "clock tree"
        }
    }
    if {$role eq "logic" && [$master isSequential]} {
        set role registers
    }
    dict lappend groups $role $inst
    dict lappend groups "flavour $flavour" $inst
}

dict for {group count} $excluded {
    puts [format "vt_mix: excluded %-28s %7d" $group $count]
}

# Refuse masters without a flavour
set failures 0
dict for {name instances} $unknown {
    puts "vt_mix: FAIL master $name has no Vt suffix ([llength $instances] cells, e.g. [lindex $instances 0])"
    incr failures
}

set total [tcl::mathop::+ {*}[dict values $counted]]
if {$total == 0} {
    puts "vt_mix: FAIL no standard cells counted"
    exit 1
}

# Report counts and shares
puts [format "vt_mix: %-5s %7s  %7s" flavour cells share]
foreach flavour $flavours {
    set count [dict get $counted $flavour]
    set share($flavour) [expr {100.0 * $count / $total}]
    puts [format "vt_mix: %-5s %7d  %6.2f%%" $flavour $count $share($flavour)]
}
puts [format "vt_mix: total %7d" $total]

# Sum leakage by role and by flavour at each corner
# A cell without a Liberty view at either corner fails the report, because its leakage would be missing.
puts [format "vt_mix: %-16s %7s %12s %12s" leakage cells "TT uW" "SS uW"]
set role_total {TT 0.0 SS 0.0}
foreach group {"clock tree" registers logic SRAMs "flavour SLVT" "flavour LVT" "flavour RVT" "flavour SRAM"} {
    set instances [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
    set sums {}
    foreach corner {typical slow} {
        set scene [sta::find_scene $corner]
        set sum 0.0
        foreach inst $instances {
            set sta_inst [sta::find_instance [$inst getName]]
            if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
                puts "vt_mix: FAIL [$inst getName] ([[$inst getMaster] getName]) has no Liberty view at $corner"
                incr failures
                continue
            }
            set sum [expr {$sum + [lindex [sta::instance_power $sta_inst $scene] 2]}]
        }
        lappend sums [expr {$sum * 1e6}]
    }
    if {![string match "flavour *" $group]} {
        foreach corner {TT SS} value $sums {
            dict set role_total $corner [expr {[dict get $role_total $corner] + $value}]
        }
    }
    puts [format "vt_mix: %-16s %7d %12.2f %12.2f" $group [llength $instances] {*}$sums]
}
puts [format "vt_mix: %-16s %7s %12.2f %12.2f" total "" [dict get $role_total TT] [dict get $role_total SS]]

# Compare with the specification's mix
if {$share(SLVT) <= 32.0} {
    puts [format "vt_mix: ok    SLVT %.2f%% (at most 32%%)" $share(SLVT)]
} else {
    puts [format "vt_mix: FAIL  SLVT %.2f%% (at most 32%%)" $share(SLVT)]
    incr failures
}
if {$share(RVT) >= 35.0} {
    puts [format "vt_mix: ok    RVT %.2f%% (at least 35%%)" $share(RVT)]
} else {
    puts [format "vt_mix: FAIL  RVT %.2f%% (at least 35%%)" $share(RVT)]
    incr failures
}

if {$failures} {
    puts "vt_mix: FAIL ($failures)"
    exit 1
}
puts "vt_mix: PASS"
