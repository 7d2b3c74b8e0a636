# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)
set project $::env(PROJECT_DIR)
set spef $results/6_final.spef
file mkdir $views $views/reports

# Read the final database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1

# Read the SRAM flavour's libraries when the database holds its cells
# The platform reads a flavour's Liberty only when ASAP7_USE_VT names it, which it cannot do for SRAM. The files
# are read after the database, because cells of this flavour lose their arcs when the Liberty comes first.
set sram_flavour 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SRAM [[$inst getMaster] getName]]} {
        set sram_flavour 1
        break
    }
}
if {$sram_flavour} {
    foreach corner $::env(CORNERS) {
        set process [dict get {slow SS fast FF} $corner]
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set files [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_SRAM_${process}_nldm_$release.lib*]
            if {[llength $files] != 1} {
                error "write_views: expected one $group SRAM library at $process, found [llength $files]"
            }
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    puts "write_views: SRAM flavour libraries read for [join $::env(CORNERS) { and }]"
}
if {![file exists $spef]} {
    error "write_views: no 6_final.spef in $results"
}

# Take the grade's constraints when SDC_SUFFIX names one (_1250)
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]

# Hold scan_en as each mode says
# The flow's settings leave scan_en free for repair, which no hand-off view may inherit.
set ::env(SCAN_ENABLE_FREE) 0

if {$step in {func shift}} {
    # Read the parasitics ahead of the constraints, so that the reference pins of the port budgets are chosen
    # from extracted timing, as sign-off chooses them
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    # Write the mode's constraints with every budget resolved to numbers
    read_sdc $project/constraints/$step$sdc_suffix.sdc
    puts "write_views: $step constraints"
    set sdc $views/mistley_tme_$step.sdc
    write_sdc -no_timestamp -digits 3 $sdc

    # Sort the derates on library cells
    # write_sdc lists them in an order that changes from run to run, and once for each corner.
    set file [open $sdc]
    set lines [split [read -nonewline $file] \n]
    close $file
    set sorted {}
    set derates {}
    foreach line $lines {
        if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
            lappend derates $line
            continue
        }
        lappend sorted {*}[lsort -unique $derates] $line
        set derates {}
    }
    lappend sorted {*}[lsort -unique $derates]
    set file [open $sdc w]
    puts $file [join $sorted \n]
    close $file
    puts "write_views: done"
    exit 0
}

# Read the functional constraints without the input driver, and the parasitics
# VIEWS_STEP names the corner, and make runs each corner in a session of its own, because with both loaded the fast
# view takes the slow clock-to-output delays. write_timing_model would add the driver's delay to every arc, and the
# top times its own drivers.
set ::env(VIEWS_WITHOUT_DRIVER) 1
read_sdc $project/constraints/func$sdc_suffix.sdc
read_spef $spef

# Record the mean clock arrival at the registers
# The view check counts the port budgets from these figures, measured like the Liberty without the driver.
set arrival [open $views/reports/clock_arrival_$step.txt w]
foreach clock {clk axi_clk} {
    puts $arrival [format "%s %.3f" $clock [mean_clock_arrival $clock]]
}
close $arrival

# Write the Liberty view of this corner
# write_timing_model counts the clock's source latency into the model, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
puts "write_views: Liberty at the $step corner"
write_timing_model -scene $step -library_name mistley_tme_$step -cell_name mistley_tme \
    $views/mistley_tme_$step.lib

# Write the corner-independent views once
if {$step eq "slow"} {
    puts "write_views: LEF and netlist"
    write_abstract_lef -bloat_occupied_layers $views/mistley_tme.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/mistley_tme.v
}
puts "write_views: done"
