# map_detector sign-off
include = "signoff/map_detector.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/map_detector/base/1_2_yosys.v"
odb = "build/flow/results/asap7/map_detector/base/6_final.odb"
gds = "build/flow/results/asap7/map_detector/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
