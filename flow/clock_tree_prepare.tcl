# Clock tree preparation

source [file join [file dirname [info script]] clock_arrival.tcl]

# Estimate clock wires on M5
# The platform's clock wire estimate of 51 ohm/um fits M2. The trunks run on M5 at about 19 ohm/um, so the stock
# figure would make the tree builder buffer far more often than the routed tree needs.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would put the macros on a tree of their own with an arrival of its choosing. They are hung on an
# early tap of the clk tree after it is built instead.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach entry [::clock_arrival_ps::macro_clock_pins] {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "clock_tree_prepare: $inst_name/$pin_name is not connected"
    }
    lappend ::sram_clock_pins [list $inst_name $pin_name [$net getName]]
    $iterm disconnect
    puts "clock_tree_prepare: $inst_name/$pin_name taken off [$net getName]"
}
if {[llength $::sram_clock_pins] != 6} {
    error "clock_tree_prepare: expected six SRAM clock pins, found [llength $::sram_clock_pins]"
}
