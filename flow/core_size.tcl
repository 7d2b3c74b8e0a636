# Core size from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
# Plain registers are counted at their scan twin's size, because the swap to scan registers runs in this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin ne "NULL"} {
            set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size a 2:1 core, long edge north
set utilization $::env(CORE_UTILIZATION_TARGET)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {round(sqrt($core_target / 2.0) / $row_height) * $row_height}]
set core_width [expr {round(2.0 * $core_height / $site_width) * $site_width}]

# Snap the margin to whole sites and rows
set margin $::env(CORE_MARGIN_UM)
set margin_x [expr {round($margin / $site_width) * $site_width}]
set margin_y [expr {round($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "core_size: cells %.1f um2, macros %.1f um2, target %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_target [expr {100 * $utilization}]]
puts [format "core_size: core %.3f x %.3f um, %.1f%% utilization, die %s" $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(DIE_AREA)]
