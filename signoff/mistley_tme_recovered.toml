# Mistley-TME sign-off after leakage recovery
include = [
    "signoff/mistley_tme_recovered.limits.toml",
    "signoff/mistley_tme.sources.toml",
    "signoff/mistley_tme.shared.toml",
]
design = "design.json"
patience = 4

# The recovered variant and the base variant that it was swapped from (-D variant=NAME -D base_variant=NAME)
[vars]
variant = "recovered"
base_variant = "base"

[files]
synth = "build/flow/results/asap7/mistley_tme/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mistley_tme/$variant/6_final.odb"
gds = "build/flow/results/asap7/mistley_tme/$variant/6_final.gds"

# The Vt mix, the target of the recovery, is judged by the project's own scripts/vt_mix.tcl (make vt-mix-recovered)

# A Vt swap exchanges masters of the same footprint and pins, in place, and leaves the clock trees as built
[frozen]
start = "build/flow/results/asap7/mistley_tme/$base_variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "leakage recovery swaps cells between Vt flavours of one footprint on the routed database, so no port, pin, cell place, clock tree cell or wire may move"

# Hand-off views: since change 1 the committed views are those of the ECO databases, and views/eco1 keeps eco1's.
# Its LEF equals this database's, while its Liberty differs by the new cells' area and a few tenths of a picosecond
# of clock latency, so only the LEF is compared here.
[[rebuilt]]
committed = "views/eco1/mistley_tme.lef"
built = "build/views/$variant/mistley_tme.lef"
