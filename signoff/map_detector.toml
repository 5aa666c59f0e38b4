# map_detector sign-off
include = ["signoff/map_detector.limits.toml", "signoff/map_detector.common.toml"]
design = "design.json"
patience = 4

# CI gives its globally placed database with -D odb=...
[vars]
odb = "build/flow/results/asap7/map_detector/eco/6_final.odb"

[files]
synth = "build/flow/results/asap7/map_detector/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/asap7/map_detector/eco/6_final.gds"
