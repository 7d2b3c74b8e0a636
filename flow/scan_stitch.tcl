# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Trace a clock pin back through buffers, inverters and clock gates to its port
# The result is the port name and the number of inversions on the way.
proc scan_clock_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $inversions]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            if {[string match *INV* $master]} {
                incr inversions
            }
            set net "NULL"
            foreach pin [$driver getITerms] {
                if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
                    set net [$pin getNet]
                }
            }
        } else {
            break
        }
    }
    return ""
}

# Order placed points along a serpentine that advances along one axis
# Each point is {name x y}. The band count balances the sweep across a band against the step from one point to the
# next along it, which keeps the mean hop short.
proc scan_serpentine {points axis direction} {
    if {[llength $points] < 2} {
        return $points
    }
    set along [expr {$axis eq "x" ? 1 : 2}]
    set across [expr {3 - $along}]
    set points [lsort -integer -index $along [lsort -index 0 $points]]
    set low [lindex $points 0 $along]
    set high [lindex $points end $along]
    set side_low [lindex [lsort -integer -index $across $points] 0 $across]
    set side_high [lindex [lsort -integer -index $across $points] end $across]
    set length [expr {max(1, $high - $low)}]
    set width [expr {max(1, $side_high - $side_low)}]
    set bands [expr {max(1, int(round(sqrt(double($length) * [llength $points] / (3.0 * $width)))))}]
    set band_width [expr {double($length + 1) / $bands}]
    set groups [dict create]
    foreach point $points {
        set offset [expr {$direction > 0 ? [lindex $point $along] - $low : $high - [lindex $point $along]}]
        dict lappend groups [expr {int($offset / $band_width)}] $point
    }
    set ordered {}
    foreach band [lsort -integer [dict keys $groups]] {
        set group [lsort -integer -index $across [dict get $groups $band]]
        if {$band % 2} {
            set group [lreverse $group]
        }
        lappend ordered {*}$group
    }
    return $ordered
}

proc scan_port_center {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        error "scan_stitch: port $name is missing or not placed"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan registers with their place and clock domain
set registers {}
set domain_of [dict create]
set failures {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set master_name [$master getName]
    if {[string match ICG* $master_name]} continue
    if {![string match SDF* $master_name]} {
        lappend failures "[$inst getName] ($master_name is no scan register)"
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        lappend failures "[$inst getName] (not placed)"
        continue
    }
    set source [scan_clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        lappend failures "[$inst getName] (clock not traced to a port)"
        continue
    }

    # Take only registers that capture on the rising edge at the port, so that no chain shifts twice in a cycle
    set falling [expr {([string match SDFL* $master_name] + [lindex $source 1]) % 2}]
    if {$falling} {
        lappend failures "[$inst getName] (captures on the falling edge of [lindex $source 0])"
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lappend registers [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set domain_of $name [lindex $source 0]
}
if {[llength $failures]} {
    puts "scan_stitch: cannot stitch [join [lrange $failures 0 9] {, }]"
    error "scan_stitch: [llength $failures] registers cannot be stitched"
}
set total [llength $registers]
if {$total < $chain_count} {
    error "scan_stitch: only $total scan registers"
}
set registers [lsort -index 0 $registers]

set domains [dict create]
foreach register $registers {
    dict lappend domains [dict get $domain_of [lindex $register 0]] $register
}
set domain_sizes {}
dict for {domain members} $domains {
    lappend domain_sizes [list $domain [llength $members]]
    puts "scan_stitch: [llength $members] scan registers on $domain"
}
set domain_sizes [lsort -integer -index 1 [lsort -index 0 $domain_sizes]]
set main_domain [lindex $domain_sizes end 0]

# Set the chain lengths, equal within one register
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set capacity($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set head($chain) {}
}

# Find the strips of an even split by height, chain 0 at the south
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $registers]]
set strip_top {}
set taken 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    incr taken $capacity($chain)
    lappend strip_top [lindex $by_height [expr {$taken - 1}] 2]
}
lassign [scan_port_center $block "scan_in\[0\]"] port_x port_y

# Put each smaller domain at the head of one chain
# Its serpentine runs away from the scan ports, and the chain whose strip holds its far end takes it, so the chain
# changes domain once and then continues in its own strip.
foreach entry [lrange $domain_sizes 0 end-1] {
    lassign $entry domain size
    set members [dict get $domains $domain]
    set middle [lindex [lsort -integer -index 2 $members] [expr {$size / 2}] 2]
    set ordered [scan_serpentine $members y [expr {$middle >= $port_y ? 1 : -1}]]
    set end_y [lindex $ordered end 2]
    set host -1
    set best 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {$capacity($chain) - [llength $head($chain)] < $size + 1} continue
        set bottom [expr {$chain == 0 ? -1e12 : [lindex $strip_top [expr {$chain - 1}]]}]
        set top [expr {$chain == $chain_count - 1 ? 1e12 : [lindex $strip_top $chain]}]
        set distance [expr {$end_y < $bottom ? $bottom - $end_y : ($end_y > $top ? $end_y - $top : 0)}]
        if {$host < 0 || $distance < $best} {
            set host $chain
            set best $distance
        }
    }
    if {$host < 0} {
        error "scan_stitch: $size registers on $domain fit in no chain"
    }
    lappend head($host) {*}$ordered
    puts "scan_stitch: chain $host starts with the $size registers on $domain"
}

# Split the main domain into strips, one for each chain
set main_members [lsort -integer -index 2 [lsort -integer -index 1 [dict get $domains $main_domain]]]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set quota [expr {$capacity($chain) - [llength $head($chain)]}]
    set strip [lrange $main_members $start [expr {$start + $quota - 1}]]
    incr start $quota

    # Run east through the strip's south half and back west through its north half, so both ends face the ports
    set half [expr {[llength $strip] / 2}]
    set outward [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] x 1]
    set inward [scan_serpentine [lrange $strip $half end] x -1]
    set order($chain) [concat $head($chain) $outward $inward]
}

# Remove the ties on the scan outputs
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the design has no port scan_out\[$chain\]"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            lappend drivers [$pin getInst]
        } else {
            incr loads
        }
    }
    foreach driver $drivers {
        if {![regexp {^TIE(HI|LO)} [[$driver getMaster] getName]] || $loads} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], which is not its own tie cell"
        }
        odb::dbInst_destroy $driver
    }
    $bterm disconnect
    odb::dbNet_destroy $net
}

# Stitch each chain from scan_in to scan_out
# A lockup latch goes wherever the chain changes clock domain. It is DLLx1, open while its clock is low, on the
# launching register's clock: it holds the old bit through the high phase after the launching edge, so the capturing
# register still takes that bit when its own clock arrives up to half a shift cycle late. DHLx1 would be open at the
# launching edge and let the new bit race through.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
    error "scan_stitch: no DLLx1_ASAP7_75t_R in the library"
}
set dbu [$block getDbUnitsPerMicron]
set latches 0

# Buffer each scan port at its pin, as the flow buffers every other port
# The flow's port buffering ran before the chains existed, when scan_in drove nothing and scan_out was tied.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
if {$port_buffer eq "NULL"} {
    error "scan_stitch: no BUFx2_ASAP7_75t_R in the library"
}
proc scan_port_buffer {block master name net port} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    lassign [scan_port_center $block $port] x y
    $buffer setLocation [expr {max($x, [[$block getCoreArea] xMin])}] $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL"} {
        error "scan_stitch: the design has no port scan_in\[$chain\]"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    set buffer [scan_port_buffer $block $port_buffer "scan_in_buffer_$chain" $net "scan_in\[$chain\]"]
    set net [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
    [$buffer findITerm Y] connect $net

    # Add a second buffer as hold padding
    # scan_in has a minimum input delay of 0 and its first register sits on a late leaf of the tree. Routed, that
    # path missed hold at FF by 5 ps where repair at global route had left 10 ps.
    set buffer [scan_port_buffer $block $port_buffer "scan_in_hold_$chain" $net "scan_in\[$chain\]"]
    set net [odb::dbNet_create $block "scan_in_hold_${chain}_y"]
    [$buffer findITerm Y] connect $net
    set previous ""
    set wire 0
    set longest 0
    lassign [scan_port_center $block "scan_in\[$chain\]"] last_x last_y
    set chain_latches 0
    foreach point $order($chain) {
        lassign $point name x y
        set inst [$block findInst $name]
        if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $name]} {
            set launch [$block findInst $previous]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain\_$chain_latches"]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_$chain\_$chain_latches\_q"]
            [$latch findITerm Q] connect $net
            set box [$launch getBBox]
            $latch setOrient [$launch getOrient]
            $latch setLocation [$box xMax] [$box yMin]
            $latch setPlacementStatus PLACED
            puts "scan_stitch: chain $chain changes from [dict get $domain_of $previous] to\
                [dict get $domain_of $name] through [$latch getName] after $previous"
            incr chain_latches
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm QN] connect $net
        }
        set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set wire [expr {$wire + $hop}]
        set longest [expr {max($longest, $hop)}]
        lassign [list $x $y] last_x last_y
        set previous $name
    }
    lassign [scan_port_center $block "scan_out\[$chain\]"] port_x port_y
    set hop [expr {abs($port_x - $last_x) + abs($port_y - $last_y)}]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
    set buffer [scan_port_buffer $block $port_buffer "scan_out_buffer_$chain" $net "scan_out\[$chain\]"]
    set net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$buffer findITerm Y] connect $net
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    incr latches $chain_latches
    puts [format "scan_stitch: chain %d: %d registers, %d lockup latches, %.0f um, longest hop %.1f um" \
        $chain [llength $order($chain)] $chain_latches [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
}

# Connect the new cells to the supply
global_connect
puts "scan_stitch: $total scan registers on $chain_count chains, $latches lockup latches"
