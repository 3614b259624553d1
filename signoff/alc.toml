include = "signoff/alc.common.toml"
design = "design.json"

# the flow's results folder; -D results=... judges another variant, such as
# the routed block after the timing ECO
[vars]
results = "build/flow/results/ihp-sg13g2/alc/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# hand-off views, built by make handoff and committed by make handoff-commit
[[rebuilt]]
committed = "handoff/alc.lef"
built = "build/handoff/alc.lef"

[[rebuilt]]
committed = "handoff/alc_*.lib"
built = "build/handoff/alc_*.lib"
