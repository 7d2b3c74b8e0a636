# Pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Expand a bus to its bits, LSB first
proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Snap a coordinate to the nearest track of a layer
proc on_track {layer_name coordinate vertical} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$vertical} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Place an ordered list of pins along one edge, alternating two layers
proc place_edge {pins edge layers start end} {
    upvar die_width die_width die_height die_height
    set tech [[ord::get_db] getTech]
    set count [llength $pins]
    set pitch [expr {($end - $start) / double($count)}]
    set vertical [expr {$edge eq "north"}]
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
        set along [on_track $layer [expr {$start + ($i + 0.5) * $pitch}] $vertical]
        if {$vertical} {
            place_pin -pin_name [lindex $pins $i] -layer $layer -location [list $along $die_height] \
                -pin_size [list $width 0.4] -force_to_die_boundary
        } else {
            place_pin -pin_name [lindex $pins $i] -layer $layer -location [list 0 $along] \
                -pin_size [list 0.4 $width] -force_to_die_boundary
        }
    }
}

# North edge in the neighbour's order, LSB west
set north {}
lappend north {*}[bus_bits win_row_data 256] win_row_valid win_row_ready
lappend north {*}[bus_bits win_req_data 48] win_req_valid win_req_ready
lappend north {*}[bus_bits ctu_data 128] ctu_valid ctu_ready
lappend north {*}[bus_bits fld_data 64] fld_valid fld_ready
lappend north {*}[bus_bits hop_data 64] hop_valid hop_ready
puts "pins: [llength $north] on the north edge"
place_edge $north north {M5 M7} 2.0 [expr {$die_width - 2.0}]

# West edge, north to south: AXI, clocks and resets at mid-height, scan
set axi {}
lappend axi {*}[bus_bits s_axi_awaddr 12] s_axi_awvalid s_axi_awready
lappend axi {*}[bus_bits s_axi_wdata 32] {*}[bus_bits s_axi_wstrb 4] s_axi_wvalid s_axi_wready
lappend axi {*}[bus_bits s_axi_bresp 2] s_axi_bvalid s_axi_bready
lappend axi {*}[bus_bits s_axi_araddr 12] s_axi_arvalid s_axi_arready
lappend axi {*}[bus_bits s_axi_rdata 32] {*}[bus_bits s_axi_rresp 2] s_axi_rvalid s_axi_rready
set clocks {clk axi_clk rst_n axi_rst_n}
set scan [concat scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
set west [lreverse [concat $axi $clocks $scan]]
puts "pins: [llength $west] on the west edge"
place_edge $west west {M4 M6} 2.0 [expr {$die_height - 2.0}]

# Check that every pin is placed
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins: [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports have no place"
}
