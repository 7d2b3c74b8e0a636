# Mistley-TME sign-off configuration
include = [
    "signoff/mistley_tme.limits.toml",
    "signoff/mistley_tme.sources.toml",
    "signoff/mistley_tme.shared.toml",
]
design = "design.json"
patience = 4

# The flow variant whose results are judged (-D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/mistley_tme/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/mistley_tme/$variant/6_final.odb"
gds = "build/flow/results/asap7/mistley_tme/$variant/6_final.gds"
