# Mistley-TME sign-off configuration
include = "signoff/mistley_tme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mistley_tme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mistley_tme/base/6_final.odb"
gds = "build/flow/results/asap7/mistley_tme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan and chained by location after placement"

[power]
workload = "test=workload"

# Resets leave a register of the top in their own domain, so the top's side gets half a period of that clock
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["axi_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.941]

# In scan shift the functional ports keep their functional budgets, which the 10 ns shift clock leaves far apart
[[timing.port]]
name = ["win_row_*", "win_req_*", "ctu_*", "fld_*", "hop_*", "s_axi_*", "rst_n", "axi_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
