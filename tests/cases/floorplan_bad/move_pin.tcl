# Bad floorplan: one north pin out of order

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Swap the places of the two lowest window row bits
set low [lindex [[$block findBTerm {win_row_data[0]}] getBPins] 0]
set high [lindex [[$block findBTerm {win_row_data[1]}] getBPins] 0]
set low_box [lindex [$low getBoxes] 0]
set high_box [lindex [$high getBoxes] 0]
set shift [expr {[$high_box xMin] - [$low_box xMin]}]
foreach {pin offset} [list $low $shift $high [expr {-$shift}]] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$corners
}
puts "move_pin: win_row_data\[0\] and win_row_data\[1\] swapped"
write_db $::env(BAD_ODB)
