# map_detector ECO 1 sign-off
# Symmetric LLR saturation, edited into release 1.1's final database. The
# sources, bench and vectors are the patched copy that make eco1-tree writes.
include = ["signoff/map_detector.limits.toml", "signoff/map_detector.common.toml"]
design = "eco/map_detector_eco1.json"
patience = 4

[vars]
odb = "build/flow/results/asap7/map_detector/eco1/6_final.odb"

# The equivalence check proves the edited layout against the patched RTL's
# synthesis.
[files]
synth = "build/flow/results/asap7/map_detector/eco1_synth/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/asap7/map_detector/eco1/6_final.gds"

# Release 1.1's final database, as make rebuilds it
# The ECO takes the fill and decap cells out and lays them again around the
# new cells. Fill counts only under base_layers, which is not kept, so no
# exception is listed.
[frozen]
start = "build/flow/results/asap7/map_detector/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO targets
# At most 1% of release 1.1's 123,437 cells may be added, and no cell of the
# start may move or go. The plan estimates 576 rerouted nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "nets_rerouted"
