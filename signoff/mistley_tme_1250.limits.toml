# Mistley-TME at the 1.25 GHz grade: the specification's limits with the clock and the budgets that follow it
kind = "block"
kit = "asap7"
cells = 100000

# No clock is asynchronous: axi_clk is the top's divide-by-two of clk
related_clocks = [["clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The specification's SRAM figures scaled by 1.25/1.0625 and rounded up
[power.macro_mw]
fakeram7_64x256 = 5.9
fakeram_256x128 = 5.9
fakeram_256x64 = 3.6

# Core clock at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, divide-by-two of clk
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Window, CTU and field ports abut the fetch unit: 40% of the period
[[timing.port]]
name = ["win_row_*", "win_req_*", "ctu_*", "fld_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Hop results reach mode decision beyond the fetch unit: 50% of the period
[[timing.port]]
name = ["hop_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AXI4-Lite on axi_clk: 45% of its period
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

# Neighbour drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained hop rate of the 13-engine array
[[goal]]
figure = "bench_cycles_per_hop"
max = 150

# Hop turnaround
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 11

# The released outline: die 226.80 x 114.48 um
[[goal]]
figure = "die_area_um2"
max = 25965
