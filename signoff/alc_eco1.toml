include = "signoff/alc.common.toml"
name = "alc-eco1"
design = "eco/design.json"

# the metal-only change of release 1.3 (make eco1) on the signed base block,
# proved against the synthesis of the patched sources
[vars]
results = "build/flow/results/ihp-sg13g2/alc/eco1"

[files]
synth = "build/flow/results/ihp-sg13g2/alc/eco1_synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/alc/eco2/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the change of release 1.3 is made by metal only on the base layers of the signed base block: spare cells are rewired, and no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 140

# hand-off views of release 1.3, built by make handoff-eco1
[[rebuilt]]
committed = "handoff/eco1/alc.lef"
built = "build/handoff_eco1/alc.lef"

[[rebuilt]]
committed = "handoff/eco1/alc_*.lib"
built = "build/handoff_eco1/alc_*.lib"
