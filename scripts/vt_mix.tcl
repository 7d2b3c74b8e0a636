# Vt mix of the standard cells
#
# Run: openroad -no_init -no_splash -exit scripts/vt_mix.tcl
# with VT_MIX_ODB set to the database. Macros, fill and decap (LEF class CORE SPACER), taps (CORE WELLTAP) and other
# physical-only cells are left out of the count. Tie cells are counted.

if {![info exists ::env(VT_MIX_ODB)] || ![file exists $::env(VT_MIX_ODB)]} {
    puts "vt_mix: FAIL set VT_MIX_ODB to a database"
    exit 1
}
puts "vt_mix: reading $::env(VT_MIX_ODB)"
read_db $::env(VT_MIX_ODB)
set block [ord::get_db_block]

# Sort instances by master class and name suffix
set counted {RVT 0 LVT 0 SLVT 0}
set excluded {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macro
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
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        dict incr counted [dict get {R RVT L LVT SL SLVT} $suffix]
    } else {
        dict lappend unknown $name [$inst getName]
    }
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
foreach flavour {RVT LVT SLVT} {
    set count [dict get $counted $flavour]
    set share($flavour) [expr {100.0 * $count / $total}]
    puts [format "vt_mix: %-5s %7d  %6.2f%%" $flavour $count $share($flavour)]
}
puts [format "vt_mix: total %7d" $total]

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
