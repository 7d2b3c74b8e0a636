# Bad placed design: one cell off its site and one cell without supply

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Shift one register by 37 nm, off the site grid
set moved [lindex [$block getInsts] 100]
set box [$moved getBBox]
$moved setLocation [expr {[$box xMin] + 37}] [$box yMin]
puts "break: [$moved getName] moved off its site"

# Disconnect the supply pins of one cell
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cut 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            $iterm disconnect
            incr cut
        }
    }
    if {$cut} {
        puts "break: [$inst getName] supply pins disconnected"
        break
    }
}
write_db $::env(BAD_ODB)
