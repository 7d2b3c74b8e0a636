# Mistley-TME sign-off after change 2 (known scan outputs after reset)
include = [
    "signoff/mistley_tme_eco2.limits.toml",
    "signoff/mistley_tme.sources.toml",
    "signoff/mistley_tme.shared.toml",
]
design = "eco/design.json"
patience = 4

# The eco2 variant and the eco1 variant that it was changed from (-D variant=NAME -D start_variant=NAME)
[vars]
variant = "eco2"
start_variant = "eco1"

# The RTL is the change 1 revision, so the reference netlist is eco1's synthesis
[files]
synth = "build/flow/results/asap7/mistley_tme/$start_variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mistley_tme/$variant/6_final.odb"
gds = "build/flow/results/asap7/mistley_tme/$variant/6_final.gds"

# Change 2 only reconnects scan nets on the eco1 database and routes them again
[frozen]
start = "build/flow/results/asap7/mistley_tme/$start_variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7"]
reason = "change 2 moves five registers to the ends of their scan chains by reconnecting fifteen scan nets and routing only those; every cell, fill included, stays in place, and V6 and M7 keep their wires. logic is not kept, because the logic comparison reads each rewired scan input as a changed input of its cell (15 changes, at scan_out and the moved registers' neighbours); equivalence proves the function with scan_en held low. M1 is not held, because each rerouted net's new V1 vias carry M1 landing pads at the pins"

# Hand-off views: the committed LEF, Liberty and scan chain order equal the ones that make views writes from the
# judged database
[[rebuilt]]
committed = "views/mistley_tme.lef"
built = "build/views/$variant/mistley_tme.lef"

[[rebuilt]]
committed = "views/mistley_tme_slow.lib"
built = "build/views/$variant/mistley_tme_slow.lib"

[[rebuilt]]
committed = "views/mistley_tme_fast.lib"
built = "build/views/$variant/mistley_tme_fast.lib"

[[rebuilt]]
committed = "views/mistley_tme_scan_chains.txt"
built = "build/views/$variant/mistley_tme_scan_chains.txt"

# Vt mix and leakage before and after recovery, as make vt-mix-reports writes them
[[rebuilt]]
committed = "views/vt_mix_base.txt"
built = "build/reports/vt_mix_base.txt"

[[rebuilt]]
committed = "views/vt_mix_recovered.txt"
built = "build/reports/vt_mix_recovered.txt"
