# STS first-path verifier, base outline

include = ["signoff/sts_fpv.limits.toml", "signoff/implementation.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/sts_fpv.v"
def = "build/flow/base/final.def"
gds = "build/flow/base/final.gds"
