# Final timing at each corner

source [file join [file dirname [info script]] clock_arrival.tcl]

# Read the extracted parasitics for each corner
# The stock report reads them once for all corners, which left fast-corner hold a few ps off the sign-off figure.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Report slack at each corner
foreach {corner side name} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    puts [format "final_timing: %s %s worst %.1f ps, total %.1f ps" $corner $name $worst $total]
}

# Report the clock trees
set registers [::clock_arrival_ps::register_pins]
foreach clock {clk axi_clk} {
    foreach corner {slow fast} {
        lassign [::clock_arrival_ps::summary [dict get $registers $clock] $clock $corner] count minimum mean maximum
        puts [format "final_timing: %s at %s: %d registers, arrival %.1f / %.1f / %.1f ps" $clock $corner $count \
            $minimum $mean $maximum]
    }
}

# Write the worst paths
set report [file join $::env(REPORTS_DIR) 6_final_paths.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance} > $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
