# Mistley-TME sign-off after change 1 (STATUS.start_ignored)
include = [
    "signoff/mistley_tme_eco1.limits.toml",
    "signoff/mistley_tme.sources.toml",
    "signoff/mistley_tme.shared.toml",
]
design = "eco/design.json"
patience = 4

# The eco1 variant and the recovered variant that it was changed from (-D variant=NAME -D start_variant=NAME)
[vars]
variant = "eco1"
start_variant = "recovered"

[files]
synth = "build/flow/results/asap7/mistley_tme/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mistley_tme/$variant/6_final.odb"
gds = "build/flow/results/asap7/mistley_tme/$variant/6_final.gds"

# Change 1 adds cells in free sites and routes only the changed nets, on the recovered database as released
[frozen]
start = "build/flow/results/asap7/mistley_tme/$start_variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
except = ["u_picture_control.start_ignored$_SDFFE_PN0P_"]
reason = "change 1 adds the start_ignored register on a clk leaf net and its logic in free sites, and routes only the nets that it changes; every other cell, the clock tree's cells and the upper layers stay as released"

# Hand-off views: the committed LEF and Liberty equal the ones that make views writes from the judged database
[[rebuilt]]
committed = "views/eco1/mistley_tme.lef"
built = "build/views/$variant/mistley_tme.lef"

[[rebuilt]]
committed = "views/eco1/mistley_tme_slow.lib"
built = "build/views/$variant/mistley_tme_slow.lib"

[[rebuilt]]
committed = "views/eco1/mistley_tme_fast.lib"
built = "build/views/$variant/mistley_tme_fast.lib"

# Vt mix and leakage before and after recovery, as make vt-mix-reports writes them
[[rebuilt]]
committed = "views/vt_mix_base.txt"
built = "build/reports/vt_mix_base.txt"

[[rebuilt]]
committed = "views/vt_mix_recovered.txt"
built = "build/reports/vt_mix_recovered.txt"
