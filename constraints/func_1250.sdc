# Mistley-TME functional mode, 1.25 GHz grade
# The released functional constraints (func.sdc) with the clock at 800 ps and every budget that follows it scaled by
# the same share: window, CTU and field ports 40%, hop results, rst_n and scan ports 50%, AXI 45% of axi_clk,
# axi_rst_n 50% of axi_clk, scan_en 10%. Uncertainty is the top's and does not scale.
# Times in ps, capacitance in fF.

# Clocks
create_clock -name clk -period 800 -waveform {0 400} [get_ports clk]

# axi_clk is the top's divide-by-two of clk with rising edges aligned at the block's pins. It is created on its own
# port in phase with clk, so every register crossing is timed as one clk cycle.
create_clock -name axi_clk -period 1600 -waveform {0 800} [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration notes allow 10 ps of skew between the clk and axi_clk pins, so paths between the two clocks carry it
# on top of the specification's uncertainty.
set_clock_uncertainty -setup 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 38 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 18 -from [get_clocks axi_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en low, because the top keeps it low in functional operation. The flow may set SCAN_ENABLE_FREE=1 in the
# environment to leave it free, so that placement and repair also see the scan paths and their hold.
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    # Functional mode: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
}

# Neighbour drivers and loads
# The hand-off Liberty is written without the driver, because write_timing_model would add its delay to every arc
# and the top times its own drivers.
if {![info exists ::env(VIEWS_WITHOUT_DRIVER)] || !$::env(VIEWS_WITHOUT_DRIVER)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Window rows, window request, CTU pixels, vector field
set fetch_inputs [get_ports {win_row_data* win_row_valid win_req_ready ctu_data* ctu_valid fld_data* fld_valid}]
set fetch_outputs [get_ports {win_row_ready win_req_data* win_req_valid ctu_ready fld_ready}]
set_input_delay {*}$core_clock -max 320 $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max 320 $fetch_outputs
set_output_delay {*}$core_clock -min 0 $fetch_outputs

# Hop results
set_input_delay {*}$core_clock -max 400 [get_ports hop_ready]
set_input_delay {*}$core_clock -min 0 [get_ports hop_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {hop_data* hop_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {hop_data* hop_valid}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_clock -max 720 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 720 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Resets
# Each reset leaves a register of the top in its own domain and is registered again at the pin here, so the top's
# side gets half a period of its clock.
set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 800 [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]

# Scan ports
# The scan pins are routed to the top's test pins, and half a clk period is given to that route.
set_input_delay {*}$core_clock -max 400 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# scan_en only changes between shift and capture, never within functional operation. Left free in the flow it gets
# a tenth of the period outside, so that its buffer tree to every scan enable is built and timed.
set_input_delay {*}$core_clock -max 80 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
