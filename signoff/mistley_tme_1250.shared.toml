# Mistley-TME sign-off settings of the 1.25 GHz grade
# The released settings with the grade's constraints and with the reset and scan port budgets scaled by the same
# shares of the 800 ps clock

[[mode]]
name = "func"
sdc = ["constraints/func_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1250.sdc"]

# Project models of the SRAM macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers replace the plain ones after the floorplan, and after global placement they are stitched by location into eight chains from scan_in to scan_out, which replace the ties on scan_out"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the axi_clk registers to the clk registers, clocked by axi_clk and open while it is low"

[power]
workload = "test=workload"

# Resets leave a register of the top in their own domain, so the top's side gets half a period of that clock
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.800]

# In scan shift the functional ports keep their functional budgets, which the 10 ns shift clock leaves far apart
[[timing.port]]
name = ["win_row_*", "win_req_*", "ctu_*", "fld_*", "hop_*", "s_axi_*", "rst_n", "axi_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Scan ports get half a period of the clock they shift on
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In scan shift the case analysis sits on the scan registers, so scan_en keeps its functional budget to the
# clock gates
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.080]

# Port bits that the interface specification fixes
[[allow]]
what = "constant_output"
names = ["hop_data[0]", "hop_data[1]", "hop_data[16]", "hop_data[17]"]
reason = "result vectors are full-pel in quarter-pel units, so their two fraction bits are always 0"

[[allow]]
what = "constant_output"
names = ["win_req_data[0]", "win_req_data[1]", "win_req_data[46]", "win_req_data[47]"]
reason = "a window's left edge is a multiple of four pixels, and the top two bits of the request are reserved as 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every write updates a whole register, and no register field lies above bit 23"
