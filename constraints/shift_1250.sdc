# Mistley-TME scan shift mode, 1.25 GHz grade
# The released shift constraints (shift.sdc), whose functional ports keep the grade's functional budgets.
# Times in ps, capacitance in fF.

# Clocks
# In shift mode the top bypasses its divider, so both clock ports carry the same 10 ns scan clock in phase.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Every scan register takes its scan input. The case is set on the registers' SE pins and not on the scan_en
# port, because a clock gate whose SE is held at 1 passes no clock edge in the timer, which would leave every
# register behind a gate unclocked in this mode. The gates' SE pins stay on the free port.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# Scan chains
# The scan pins are routed to the top's test pins, and half the shift cycle is given to that route.
set_input_delay {*}$core_clock -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Functional ports
# These keep their functional budgets, so nothing at the pins is left untimed while the chains shift.
set fetch_inputs [get_ports {win_row_data* win_row_valid win_req_ready ctu_data* ctu_valid fld_data* fld_valid}]
set fetch_outputs [get_ports {win_row_ready win_req_data* win_req_valid ctu_ready fld_ready}]
set_input_delay {*}$core_clock -max 320 $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max 320 $fetch_outputs
set_output_delay {*}$core_clock -min 0 $fetch_outputs

set_input_delay {*}$core_clock -max 400 [get_ports hop_ready]
set_input_delay {*}$core_clock -min 0 [get_ports hop_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {hop_data* hop_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {hop_data* hop_valid}]

set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_clock -max 720 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 720 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 800 [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]

# The scan_en port keeps its functional budget to the clock gates
set_input_delay {*}$core_clock -max 80 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
