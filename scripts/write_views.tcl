# Hand-off views
#
# Run through the flow's run target (make views). VIEWS_STEP is slow or fast for the Liberty view of that corner,
# with the LEF, netlist and SPEF written in the slow step, or the name of a mode for its SDC. Each step is a session
# of its own with one corner loaded, because with several loaded the fast view takes the slow clock-to-output delays.

source $::env(SCRIPTS_DIR)/util.tcl

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)
file mkdir $views

# Read the routed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1

if {$step in {func shift}} {
    # Write the mode's constraints with every budget resolved to numbers
    read_sdc $::env(PROJECT_DIR)/constraints/$step.sdc
    puts "write_views: $step constraints"
    write_sdc -no_timestamp $views/mistley_tme_$step.sdc
    puts "write_views: done"
    exit 0
}

# Read the functional constraints without the input driver, and the parasitics
# write_timing_model would add the driver's delay to every arc, and the top times its own drivers.
set ::env(VIEWS_WITHOUT_DRIVER) 1
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
if {![file exists $results/6_final.spef]} {
    error "write_views: no 6_final.spef in $results"
}
read_spef $results/6_final.spef

# Write the Liberty view of this corner
# write_timing_model counts the clock's source latency into the model, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
puts "write_views: Liberty at the $step corner"
write_timing_model -scene $step $views/mistley_tme_$step.lib

# Write the corner-independent views once
if {$step eq "slow"} {
    puts "write_views: LEF, netlist and SPEF"
    write_abstract_lef -bloat_occupied_layers $views/mistley_tme.lef
    write_verilog $views/mistley_tme.v
    file copy -force $results/6_final.spef $views/mistley_tme.spef
}
puts "write_views: done"
