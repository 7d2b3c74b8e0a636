# Global route timing summary

# Write the worst and total slack at each corner on global-route parasitics
# The flow reads this file, with the overflow from the router's log, before it starts detailed routing.
set summary [open [file join $::env(REPORTS_DIR) 5_1_grt_summary.txt] w]
foreach {corner side name} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    puts $summary [format "%s_wns_ps %.1f" $name $worst]
    puts $summary [format "%s_tns_ps %.1f" $name $total]
    puts [format "global_route_check: %s %s worst %.1f ps, total %.1f ps" $corner $name $worst $total]
}
close $summary

# Write the worst paths
set report [file join $::env(REPORTS_DIR) 5_1_grt_paths.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance} > $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
