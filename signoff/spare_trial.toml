include = "signoff/alc.toml"
name = "alc-spare-trial"

# a metal-only change on a copy of the signed block (make spare-trial): the
# base layers, pins and outline must stay those of the signed block
[frozen]
start = "build/flow/results/ihp-sg13g2/alc/eco2/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a spare gate and a spare flip-flop wired by metal only, as a functional change after release would be"
