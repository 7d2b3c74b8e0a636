# Mistley-TME sign-off of the 1.25 GHz grade
include = [
    "signoff/mistley_tme_1250.limits.toml",
    "signoff/mistley_tme.sources.toml",
    "signoff/mistley_tme_1250.shared.toml",
]
design = "g1250/design.json"
patience = 4

# The grade's hand-off is the recovered database; -D variant=g1250 judges the one before recovery
[vars]
variant = "g1250_recovered"
synth_variant = "g1250"
handoff_variant = "g1250_recovered"
released_variant = "eco2"

[files]
synth = "build/flow/results/asap7/mistley_tme/$synth_variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mistley_tme/$variant/6_final.odb"
gds = "build/flow/results/asap7/mistley_tme/$variant/6_final.gds"

# The grade is a drop-in for the released macro
[frozen]
start = "build/flow/results/asap7/mistley_tme/$released_variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is synthesized, placed and routed anew at 800 ps, so only its ports, pins, pin order and outline, which the chip's floorplan holds for either macro, are kept from the released eco2 database; placement, layers, clock tree and logic are the grade's own"

# Hand-off views of the grade, as make g1250-views and make g1250-vt-mix-reports write them from the recovered
# database, whichever database is judged
# The grade's own LEF: its pins and outline equal the released LEF's, while the block-wide obstruction of each layer
# (M1 to M7 and the Vt implants) starts at 0.085 um from the south edge instead of 0.175 um, since the grade's own
# layout reaches that much lower
[[rebuilt]]
committed = "views/g1250/mistley_tme.lef"
built = "build/views/$handoff_variant/mistley_tme.lef"

[[rebuilt]]
committed = "views/g1250/mistley_tme_slow.lib"
built = "build/views/$handoff_variant/mistley_tme_slow.lib"

[[rebuilt]]
committed = "views/g1250/mistley_tme_fast.lib"
built = "build/views/$handoff_variant/mistley_tme_fast.lib"

[[rebuilt]]
committed = "views/g1250/mistley_tme_scan_chains.txt"
built = "build/views/$handoff_variant/mistley_tme_scan_chains.txt"

[[rebuilt]]
committed = "views/g1250/vt_mix_g1250.txt"
built = "build/reports/vt_mix_g1250.txt"

[[rebuilt]]
committed = "views/g1250/vt_mix_g1250_recovered.txt"
built = "build/reports/vt_mix_g1250_recovered.txt"
