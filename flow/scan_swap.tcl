# Scan register swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# Replace each plain register by its scan twin of the same drive and flavour
# SDFH has no pin set that matches DFFHQN, so each register is rebuilt under its own name. Chains are stitched after
# placement; until then SI takes the register's own QN, which adds no cell and keeps shift hold trivially met.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![string match SDF* $master_name]} {
            lappend plain "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        lappend plain "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

puts "scan_swap: $swapped registers replaced by scan registers"
if {[llength $plain]} {
    puts "scan_swap: registers without a scan twin: [join [lrange $plain 0 9] {, }]"
    error "scan_swap: [llength $plain] registers are not scan registers"
}
