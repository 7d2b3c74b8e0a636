# Bad Vt mix: RVT and SRAM logic moved to SLVT

read_db $::env(GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Read the SLVT LEF if the database lacks it
set lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $lef
}

# Swap every RVT and SRAM-flavour cell that is not a register or tie cell
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|SRAM)$} [$master getName] -> base]} {
        continue
    }
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    incr swapped
}
puts "to_slvt: $swapped RVT and SRAM-flavour cells swapped to SLVT"
write_db $::env(BAD_ODB)
