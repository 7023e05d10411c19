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

# Clock power of release 1.2
# A quarter below release 1.1's clock network power in this outline, with
# the block's total power no higher than release 1.1's.
[[goal]]
figure = "clock_power_mw"
max = 13.61

[[goal]]
figure = "power_mw"
max = 121.27

# Saturation flag faults
[[fault]]
name = "l1_wrong_set_flag"
patch = "tests/cases/l1_wrong_set_flag.patch"
fails = "bench:run/test=saturation,seed=11"

[[fault]]
name = "l1_flag_kept_at_accept"
patch = "tests/cases/l1_flag_kept_at_accept.patch"
fails = "bench:run/test=saturation,seed=11"

# Clip register on a gated leaf, case L1-1 of the design review
# Lane 1's set 0 register is moved onto the nearest accumulator gate of the
# tap array, since a lone packet in set 0 clips there only in the last
# group's dump, when that gate is closed.
[[fault]]
name = "l1_clip_on_gated_leaf"
build = "python3 tests/cases/l1_gated_clip_clock.py build/flow/b0/final.def --flop 'g_lane[1].u_dump_lane.clip_event[0]*'"
fails = "gatesim:final/test=saturation,seed=11"

# Clock gate clones
# One clone's enable taken from a neighbouring gate changes its registers'
# clock function, which equivalence proves against the synthesized netlist.
[[fault]]
name = "l2_clone_enable_swapped"
build = "python3 tests/cases/l2_clone_faults.py enable-swapped build/flow/b0/final.def"
needs = ["build/flow/b0/final.v"]
fails = "equiv"

# One clone's test enable tied low stops its registers in scan shift.
# Sign-off proves equivalence with scan_en and test_mode low and traces no
# chain, so the project's scan shift check is the one that sees it.
[[fault]]
name = "l2_clone_test_enable_low"
build = "python3 tests/cases/l2_clone_faults.py test-enable-low build/flow/b0/final.def"
command = "make check-scan VARIANT=b0 THREADS=2"
needs = ["build/flow/b0/final.def", "build/flow/b0/final.v", "build/flow/b0/final.odb"]
says = "check_scan_shift: FAIL chain"
