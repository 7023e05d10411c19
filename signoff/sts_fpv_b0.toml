# STS first-path verifier, next stepping in the smaller outline

include = ["signoff/sts_fpv_b0.limits.toml", "signoff/implementation.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/sts_fpv.v"
def = "build/flow/b0/final.def"
gds = "build/flow/b0/final.gds"
