# The released outline for the 1.25 GHz grade
#
# The grade keeps the die, core, pins and macro places of the released macro, so the core is not sized from the
# grade's netlist as flow/core_size.tcl sizes it. These are the figures that core_size.tcl gave the released
# netlist: core 224.640 x 112.320 um inside a 1.080 um margin, die 226.800 x 114.480 um.

set ::env(DIE_AREA) "0 0 226.800 114.480"
set ::env(CORE_AREA) "1.080 1.080 225.720 113.400"
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA) (the released outline)"
