# Change 2 ECO on the eco1 database

# Take the shared procedures, whose messages start with eco2
set ::eco_prefix eco2
set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root eco eco_common.tcl]

foreach name {ECO_START_ODB ECO_OUT_DIR} {
    if {[setting $name ""] eq ""} {
        fail_now "set $name"
    }
}
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform_dir [file join $flow_home platforms asap7]
set library_dir [file join $platform_dir lib NLDM]
set start_odb $::env(ECO_START_ODB)
set start_spef [setting ECO_START_SPEF "[file rootname $start_odb].spef"]
set out_dir $::env(ECO_OUT_DIR)
set pick_file [setting ECO_PICK ""]
set excluded [regexp -all -inline {\S+} [setting ECO_EXCLUDE ""]]
set judged_count [setting ECO_JUDGE 6]
set judge_file [setting ECO_JUDGE_FILE ""]
set functional_margin_ps [setting ECO_FUNCTIONAL_SLACK_PS 60]
set hold_margin_ps [setting ECO_HOLD_MARGIN_PS 10]
set setup_margin_ps [setting ECO_SETUP_MARGIN_PS 15]
set balance_pct 5.0
set chain_count 8
set started [clock seconds]
foreach file [concat [list $start_odb $start_spef] [expr {$pick_file eq "" ? {} : [list $pick_file]}]] {
    if {![file exists $file]} {
        fail_now "no file $file"
    }
}

# Read the routed database
if {$judge_file eq ""} {
    puts "eco2: reading $start_odb"
}
read_db $start_odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the fixed names: scan ports, the core reset register and the window SRAM column
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $port] eq "NULL" || [[$block findBTerm $port] getNet] eq "NULL"} {
            lappend problems "port $port is missing or unconnected"
        }
    }
}
set core_reset [$block findInst {u_core_reset.rst_n_q$_DFF_P_}]
if {$core_reset eq "NULL"} {
    lappend problems "the core reset register u_core_reset.rst_n_q is missing"
}
set column_west ""
foreach name {u_window_sram0.u_macro u_window_sram1.u_macro} {
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
        lappend problems "the window SRAM $name is missing"
        continue
    }
    set x [[$macro getBBox] xMin]
    set column_west [expr {$column_west eq "" ? $x : min($column_west, $x)}]
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "eco2: $problem"
    }
    fail_now "the database lacks names that the change needs ([llength $problems] problems), nothing was changed"
}

# Trace each chain from scan_out back to scan_in
# A chain is a list of {instance input-pin} pairs from scan_in to scan_out: registers (SI), the lockup latch (D) and
# the repeaters and hold buffers between them (their one input).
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
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set elements {}
    while {$net ne "NULL"} {
        if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            return [lreverse $elements]
        }
        set driver [driver_of $net]
        if {$driver eq "" || [llength $elements] > 5000} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set input [$inst findITerm SI]
        } elseif {[regexp {^D[HL]L} $master]} {
            set input [$inst findITerm D]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set input [signal_input $inst]
        } else {
            break
        }
        lappend elements [list $inst $input]
        set net [$input getNet]
    }
    fail_now "chain $chain does not trace back from scan_out\[$chain\] to scan_in\[$chain\]"
}
proc is_register {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}
proc chain_registers {elements} {
    set registers {}
    foreach element $elements {
        if {[is_register [lindex $element 0]]} {
            lappend registers [lindex $element 0]
        }
    }
    return $registers
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chains($chain) [trace_chain $chain]
    set registers [chain_registers $chains($chain)]
    set length($chain) [llength $registers]
    foreach element $chains($chain) {
        set chain_of([lindex $element 0]) $chain
    }
}

# Tell whether a register has a synchronous reset from the core reset register
# Synthesis names each register after its cell type. A reset that takes priority over the enable ($_SDFF_ and
# $_SDFFE_) always loads the register, while one under the enable ($_SDFFCE_) loads it only when enabled. The reset
# register must also reach the D input through a few gates.
proc reaches_reset {inst} {
    global core_reset
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {$source eq $core_reset} {
                return 1
            }
            if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} continue
            foreach iterm [$source getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return 0
}
proc has_reset {inst} {
    if {![is_register $inst] || ![regexp {\$_SDFFE?_P[NP][01]P?_$} [$inst getName]]} {
        return 0
    }
    return [reaches_reset $inst]
}

# List the chains whose last register has no reset
set changed_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [lindex [chain_registers $chains($chain)] end]
    set port_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set chain_end($chain) [list $last $port_buffer]
    set state [expr {[has_reset $last] ? "has a reset" : "has no reset"}]
    if {$judge_file eq ""} {
        puts "eco2: chain $chain: $length($chain) registers, last [$last getName] $state, port buffer [$port_buffer getName]"
    }
    if {![has_reset $last]} {
        lappend changed_chains $chain
    }
}
if {![llength $changed_chains]} {
    fail_now "every chain ends on a register with a reset already"
}

# Judge whether a register may move to a chain's end
# It must be a clk register with a reset, on an ungated leaf, neither the first nor the last register of its chain,
# and in a chain that keeps its own end.
proc unsuitable {inst} {
    global chain_of chains changed_chains
    if {![is_register $inst]} {
        return "is no scan register"
    }
    if {![info exists chain_of($inst)]} {
        return "is in no chain"
    }
    if {$chain_of($inst) in $changed_chains} {
        return "is in chain $chain_of($inst), which is changed itself"
    }
    if {[clock_root [$inst findITerm CLK]] ne "clk"} {
        return "is not clocked by clk through buffers alone"
    }
    if {![has_reset $inst]} {
        return "has no synchronous reset from the core reset register"
    }
    set registers [chain_registers $chains($chain_of($inst))]
    if {$inst eq [lindex $registers 0]} {
        return "is the first register of chain $chain_of($inst)"
    }
    if {$inst eq [lindex $registers end]} {
        return "is the last register of chain $chain_of($inst)"
    }
    return ""
}

# Check the registers given by hand before anything changes
set picks [dict create]
if {$pick_file ne ""} {
    set handle [open $pick_file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
            lappend problems "cannot read the line '$line'"
            continue
        }
        if {$chain ni $changed_chains} {
            lappend problems "chain $chain needs no change"
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "register $name does not exist"
            continue
        }
        set reason [unsuitable $inst]
        if {$reason ne ""} {
            lappend problems "register $name $reason"
            continue
        }
        dict set picks $chain $inst
    }
    close $handle
}
foreach name $excluded {
    if {[$block findInst $name] eq "NULL"} {
        lappend problems "excluded register $name does not exist"
    }
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "eco2: $problem"
    }
    fail_now "the registers given do not fit the database ([llength $problems] problems), nothing was changed"
}

# Read the Liberty of the setup and hold corners, the constraints on the built tree and the start's parasitics
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach tag {SLVT LVT RVT SRAM} {
        foreach file [library_files $tag $process] {
            read_liberty -corner $corner $file
        }
    }
    foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner [file join $library_dir $sram.lib]
    }
}
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc [file join $project_root constraints func.sdc]
foreach corner {slow fast} {
    read_spef -corner $corner $start_spef
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# Time a pin: worst setup at SS and worst hold at FF in ps
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc setup_ps {iterm} {
    return [to_ps [get_property [get_pins [pin_name $iterm]] slack_max]]
}
proc hold_ps {iterm} {
    return [to_ps [get_property [get_pins [pin_name $iterm]] slack_min]]
}
proc sta_net {net} {
    return [get_nets [$net getName]]
}
proc wire_cap {net} {
    return [[sta_net $net] wire_capacitance $::slow max]
}

# Estimate the wire of a new branch from the extracted capacitance of the scan nets on M2 to M4
# The branch runs on the lower layers of the free corridor west of the column, about 0.17 fF a um on the kit's rules.
set cap_per_um [setting ECO_CAP_PER_UM_FF 0.17]
proc branch_cap {length_dbu} {
    return [expr {$::cap_per_um * 1e-15 * double($length_dbu) / $::dbu}]
}

# Take the figures of the start: block timing, the violation counts and the wire of every net that a move can touch
set start_figures [block_figures]
dict with start_figures {
    puts [format "eco2: start: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
        $setup $hold $slew $capacitance]
}
set start_wire_cap [dict create]
proc remember_cap {net} {
    if {![dict exists $::start_wire_cap [$net getName]]} {
        dict set ::start_wire_cap [$net getName] [expr {[wire_cap $net] * 1e15}]
    }
}
foreach chain $changed_chains {
    lassign $chain_end($chain) last port_buffer
    set port_pin($chain) [signal_input $port_buffer]
}

# List the candidates with their setup at SS on the QN net as extracted
# Chains 0 to 2 of the released stitch hold datapath registers alone, so a candidate comes from another chain.
proc candidate_pool {} {
    global block excluded start_setup changed_chains port_pin
    foreach chain $changed_chains {
        remember_cap [$port_pin($chain) getNet]
    }
    set pool {}
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [$inst getName] in $excluded || [unsuitable $inst] ne ""} continue
        lappend pool $inst
        set output_pin [$inst findITerm QN]
        set start_setup($inst) [setup_ps $output_pin]
        remember_cap [$output_pin getNet]
        remember_cap [[$inst findITerm SI] getNet]
    }
    puts "eco2: [llength $pool] clk registers with a reset may move"
    return $pool
}
proc next_input {inst} {
    global chains chain_of
    set elements $chains($chain_of($inst))
    set index [lsearch -exact -index 0 $elements $inst]
    return [lindex $elements [expr {$index + 1}] 1]
}
proc neighbours {inst} {
    global chains chain_of
    set registers [chain_registers $chains($chain_of($inst))]
    set index [lsearch -exact $registers $inst]
    return [list [lindex $registers [expr {$index - 1}]] [lindex $registers [expr {$index + 1}]]]
}
proc beside_taken {inst} {
    foreach other [neighbours $inst] {
        if {$other in $::taken} {
            return 1
        }
    }
    return 0
}

# Move a register to a chain's end, or back
# Moving it joins its neighbours, takes the chain's old end into its SI and drives the port buffer from its QN.
proc move_register {chain inst} {
    global port_pin
    set in_net [[$inst findITerm SI] getNet]
    set out_net [[$inst findITerm QN] getNet]
    set end_net [$port_pin($chain) getNet]
    set next [next_input $inst]
    foreach {iterm net} [list $next $in_net [$inst findITerm SI] $end_net $port_pin($chain) $out_net] {
        $iterm disconnect
        $iterm connect $net
    }
    return [list $in_net $out_net $end_net]
}
proc restore_register {chain inst nets} {
    global port_pin
    lassign $nets in_net out_net end_net
    foreach {iterm net} [list $port_pin($chain) $end_net [$inst findITerm SI] $in_net [next_input $inst] $out_net] {
        $iterm disconnect
        $iterm connect $net
    }
}

# Give a net its start wire plus a branch as a lumped load
proc load_net {net extra_dbu} {
    set cap [expr {[dict get $::start_wire_cap [$net getName]] + [branch_cap $extra_dbu] * 1e15}]
    set_load $cap [sta_net $net]
    return $cap
}
proc pin_place {iterm} {
    return [center [$iterm getInst]]
}
proc nearest {point net skip} {
    set best ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set d [distance $point [pin_place $iterm]]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return [expr {$best eq "" ? 0 : $best}]
}

# Time the functional fan-out of a chain's old last register, its scan branch aside
proc fanout_hold {chain} {
    global chain_end last_scan_pin
    set worst 1e9
    foreach iterm [[[[lindex $chain_end($chain) 0] findITerm QN] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || $iterm eq $last_scan_pin($chain)} continue
        set worst [expr {min($worst, [hold_ps $iterm])}]
    }
    return $worst
}
foreach chain $changed_chains {
    set last [lindex $chain_end($chain) 0]
    set last_scan_pin($chain) [lindex $chains($chain) [expr {[lsearch -exact -index 0 $chains($chain) $last] + 1}] 1]
}

# Judge a candidate for a chain on lumped estimates of the new wires
# The setup change of the functional paths comes from the QN net lumped before and after the move, which leaves
# the distributed wire out of both.
proc judge {chain inst} {
    global port_pin chain_end start_setup start_figures
    lassign $chain_end($chain) last port_buffer
    set output_pin [$inst findITerm QN]
    set out_net [$output_pin getNet]
    set in_net [[$inst findITerm SI] getNet]
    set end_net [$port_pin($chain) getNet]
    set next [next_input $inst]
    set branch [distance [center $inst] [pin_place $port_pin($chain)]]
    set end_extra [expr {max(0, [nearest [center $inst] $end_net [$port_pin($chain) getInst]] \
        - [nearest [pin_place $port_pin($chain)] $end_net [$port_pin($chain) getInst]])}]
    set join_extra [nearest [pin_place $next] $in_net $inst]

    load_net $out_net 0
    set lumped_before [setup_ps $output_pin]
    set nets [move_register $chain $inst]
    set load [load_net $out_net $branch]
    load_net $in_net $join_extra
    load_net $end_net $end_extra
    set figures [dict create \
        chain $chain register [$inst getName] donor $::chain_of($inst) \
        branch_um [expr {double($branch) / $::dbu}] load_ff $load \
        functional [expr {$start_setup($inst) - ($lumped_before - [setup_ps $output_pin])}] \
        slew [expr {[sta::max_slew_violation_count] - [dict get $start_figures slew]}] \
        capacitance [expr {[sta::max_capacitance_violation_count] - [dict get $start_figures capacitance]}] \
        join_setup [setup_ps $next] join_hold [hold_ps $next] \
        into_setup [setup_ps [$inst findITerm SI]] into_hold [hold_ps [$inst findITerm SI]] \
        out_setup [setup_ps $port_pin($chain)] out_hold [hold_ps $port_pin($chain)] \
        fanout_hold [fanout_hold $chain]]
    restore_register $chain $inst $nets
    foreach net [list $out_net $in_net $end_net] {
        load_net $net 0
    }
    return $figures
}
proc judged_fails {figures} {
    global functional_margin_ps setup_margin_ps hold_margin_ps
    set fails {}
    dict with figures {
        if {$functional < $functional_margin_ps} {
            lappend fails "functional setup"
        }
        if {$slew > 0 || $capacitance > 0} {
            lappend fails "slew or load"
        }
        if {min($join_setup, $into_setup, $out_setup) < $setup_margin_ps \
            || min($join_hold, $into_hold, $out_hold) < $hold_margin_ps} {
            lappend fails "scan paths"
        }
        if {$fanout_hold < $hold_margin_ps} {
            lappend fails "fan-out hold"
        }
    }
    return $fails
}
proc print_judged {figures fails} {
    dict with figures {
        puts [format "eco2: chain %d candidate %s (chain %d): branch %.1f um, QN load %.2f fF, functional setup %.1f ps,\
            %+d slew and %+d load violations; scan paths setup/hold join %.1f/%.1f, into %.1f/%.1f, out %.1f/%.1f ps;\
            old end fan-out hold %.1f ps: %s" $chain $register $donor $branch_um $load_ff $functional $slew $capacitance \
            $join_setup $join_hold $into_setup $into_hold $out_setup $out_hold $fanout_hold \
            [expr {[llength $fails] ? "fails [join $fails {, }]" : "passes"}]]
    }
}

# Choose one register for each chain in a session of its own
# The trials leave their lumped loads on the nets that they touch, since set_load has no undo, and those loads would
# stand in for the routed parasitics of the same nets later. This session judges, writes its choice and stops.
if {$judge_file ne ""} {
    set pool [candidate_pool]

    # Choose one register for each chain: west of the window SRAM column first, nearest first, the first that passes
    set chosen [dict create]
    set taken {}
    foreach chain $changed_chains {
        set target [pin_place $port_pin($chain)]
        if {[dict exists $picks $chain]} {
            set candidates [list [dict get $picks $chain]]
        } else {
            set candidates {}
            foreach inst $pool {
                if {$inst in $taken || [beside_taken $inst]} continue
                if {$start_setup($inst) < $functional_margin_ps} continue
                set west [expr {[lindex [center $inst] 0] < $column_west ? 0 : 1}]
                lappend candidates [list $inst $west [distance [center $inst] $target]]
            }
            set candidates [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $candidates]] {lindex $entry 0}]
            set candidates [lrange $candidates 0 [expr {$judged_count - 1}]]
        }
        if {![llength $candidates]} {
            fail_now "chain $chain: no candidate register is left"
        }
        foreach inst $candidates {
            set figures [judge $chain $inst]
            set fails [judged_fails $figures]
            print_judged $figures $fails
            if {![llength $fails] && ![dict exists $chosen $chain]} {
                dict set chosen $chain $inst
                lappend taken $inst
            }
        }
        if {![dict exists $chosen $chain]} {
            fail_now "chain $chain: none of the [llength $candidates] registers judged passes"
        }
        puts "eco2: chain $chain takes [[dict get $chosen $chain] getName]"
    }

    # Check the chain lengths after the moves
    foreach chain [dict keys $chosen] {
        incr length($chain)
        incr length($chain_of([dict get $chosen $chain])) -1
    }
    set lengths [lmap chain [lsort -integer [array names length]] {set length($chain)}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
    puts [format "eco2: chain lengths after the change: %s (spread %.2f%%)" [join $lengths {, }] $spread]
    if {$spread > $balance_pct} {
        fail_now "the chains differ by more than $balance_pct% after the change"
    }
    set handle [open $judge_file w]
    dict for {chain inst} $chosen {
        puts $handle "$chain [$inst getName]"
    }
    close $handle
    exit 0
}

# Judge the candidates and read the choice
set judge_file [file join $out_dir eco2_choice.txt]
file delete $judge_file
if {[catch {exec env ECO_JUDGE_FILE=$judge_file openroad -threads [ord::thread_count] -no_init -no_splash -exit \
    [info script] >@ stdout 2>@ stderr}]} {
    fail_now "the candidates could not be judged, nothing was changed"
}
set chosen [dict create]
set handle [open $judge_file]
foreach line [split [string trim [read $handle]] \n] {
    regexp {^(\d+) (\S+)$} $line -> chain name
    dict set chosen $chain [$block findInst $name]
}
close $handle
if {[dict size $chosen] != [llength $changed_chains]} {
    fail_now "the choice holds [dict size $chosen] registers for [llength $changed_chains] chains"
}
if {[setting ECO_CHECK_ONLY 0]} {
    puts "eco2: registers chosen, nothing was changed"
    exit 0
}

# Record each chain's change before it is made
# For each chain: the moved register, its old neighbours, the old last register and the three nets that change.
set changes {}
dict for {chain inst} $chosen {
    set next [next_input $inst]
    lassign $chain_end($chain) last port_buffer
    set nets [list [[$inst findITerm SI] getNet] [[$inst findITerm QN] getNet] [$port_pin($chain) getNet]]
    lappend changes [dict create chain $chain register $inst donor $chain_of($inst) next $next last $last \
        nets $nets fanout [fanout_hold $chain]]
    puts [format "eco2: chain %d: %s leaves chain %d between %s and %s, and follows %s" $chain [$inst getName] \
        $chain_of($inst) [[lindex [neighbours $inst] 0] getName] [[$next getInst] getName] [$last getName]]
}
set changed_nets [dict create]
set dirty {}
set new_nets {}
set added {}
foreach change $changes {
    foreach net [dict get $change nets] {
        note_changed $net
    }
}

# Start the incremental global route, so that it follows every net that the change touches
# Nets that cross the window SRAM column need M5 or M6 there, so the change may use up to M7. A detour around the
# column's north end on M2 to M4 would add about 200 um to a net.
set top_layer [setting ECO_TOP_LAYER M7]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -start_incremental

# Move the registers, which changes only connections
foreach change $changes {
    set inst [dict get $change register]
    set moved [move_register [dict get $change chain] $inst]
    if {$moved ne [dict get $change nets]} {
        fail_now "the nets of [$inst getName] changed between the choice and the move"
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1 && [$net getName] in [dict keys $changed_nets]} {
        fail_now "net [$net getName] is left with one pin"
    }
}

# Route only the changed nets, with every other wire held
set markers [route_changed route]
if {$markers != 0} {
    fail_now "the detailed router leaves $markers violations on the change's nets"
}

# Report the nets changed with their wire by layer, and the layers that changed
set layers_changed {}
dict for {name before} $changed_nets {
    set after [wire_by_layer [$block findNet $name]]
    puts "eco2: changed net $name: before [format_layers $before]; after [format_layers $after]"
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : 0}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : 0}]
        if {$old != $new && $layer ni $layers_changed} {
            lappend layers_changed $layer
        }
    }
}
set cells [llength [$block getInsts]]
puts "eco2: 0 cells added, 0 removed, [dict size $changed_nets] nets changed, $cells cells kept"
puts "eco2: layers with changed wires or vias: [join [lsort $layers_changed] {, }]"

# Write the database and its DEF before extraction, which rewrites the wires that it reads
write_db [file join $out_dir 6_final.odb]
write_def [file join $out_dir 6_final.def]
puts "eco2: wrote [file join $out_dir 6_final.odb] in [expr {[clock seconds] - $started}] s"

# Time the new scan paths and the functional paths through the changed nets on extracted parasitics
extract
set misses {}
set retry {}
foreach change $changes {
    dict with change {
        set figures [dict create \
            functional [setup_ps [$register findITerm QN]] \
            join_setup [setup_ps $next] join_hold [hold_ps $next] \
            into_setup [setup_ps [$register findITerm SI]] into_hold [hold_ps [$register findITerm SI]] \
            out_setup [setup_ps $port_pin($chain)] out_hold [hold_ps $port_pin($chain)] \
            fanout_after [fanout_hold $chain]]
        dict with figures {
            puts [format "eco2: chain %d routed: %s functional setup %.1f ps at SS; scan paths setup/hold join %.1f/%.1f,\
                into %.1f/%.1f, out %.1f/%.1f ps; old end fan-out hold %.1f ps, was %.1f ps" $chain \
                [$register getName] $functional $join_setup $join_hold $into_setup $into_hold $out_setup $out_hold \
                $fanout_after $fanout]
            if {$functional < $functional_margin_ps || min($join_setup, $into_setup, $out_setup) < $setup_margin_ps \
                || min($join_hold, $into_hold, $out_hold, $fanout_after) < $hold_margin_ps} {
                lappend retry [$register getName]
            }
        }
        foreach net $nets {
            set driver [driver_of $net]
            puts [format "eco2: chain %d net %s from %s: setup %.1f ps at SS, hold %.1f ps at FF" $chain [$net getName] \
                [pin_name $driver] [setup_ps $driver] [hold_ps $driver]]
        }
    }
}
set figures [block_figures]
dict with figures {
    puts [format "eco2: block: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
        $setup $hold $slew $capacitance]
    if {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0} {
        lappend misses "block timing or electrical misses"
    }
}

# Ask for another register where a chosen one misses after the route
if {[llength $retry]} {
    foreach name $retry {
        puts "eco2: RETRY $name"
    }
    fail_now "[llength $retry] moved registers miss their margins after the route"
}
if {[llength $misses]} {
    fail_now "[join $misses {; }]"
}
puts "eco2: done"
