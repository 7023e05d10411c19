# STS first-path verifier, next stepping in the smaller outline

include = ["signoff/sts_fpv_b0.limits.toml", "signoff/implementation.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/sts_fpv.v"
def = "build/flow/b0/final.def"
gds = "build/flow/b0/final.gds"

# The smaller outline keeps the base's ports, and on every edge their order
# (north pins move down with the edge; the own floorplan check compares the
# coordinates of the other three edges).
[frozen]
start = "build/flow/base/final.def"
keep = ["ports", "pin_order"]
reason = "the next stepping replaces the base in the same chip: same ports, same pin order on every edge"
