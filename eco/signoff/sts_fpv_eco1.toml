# STS first-path verifier, base outline, CIR saturation flag (release 1.1)

include = ["signoff/sts_fpv.limits.toml", "signoff/implementation.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/sts_fpv.v"
def = "build/flow/base_eco1/final.def"
gds = "build/flow/base_eco1/final.gds"

# Release database as the start
[frozen]
start = "build/flow/base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the flag is added as an ECO on the routed release 1.0 database: new cells go into free rows and no start cell, pin or edge moves"

# ECO size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 400

# Clock power of release 1.2
# A quarter below release 1.1's clock network power in this outline, with
# the block's total power no higher than release 1.1's.
[[goal]]
figure = "clock_power_mw"
max = 12.80

[[goal]]
figure = "power_mw"
max = 119.45

# Flag faults in the patched copy
# The patches change the copy in build/eco1/src that the bench reads, since
# a fault is planted in a copy of the project together with its build.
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
build = "python3 tests/cases/l1_gated_clip_clock.py build/flow/base_eco1/final.def --flop 'g_lane[1].u_dump_lane.clip_event[0]*'"
fails = "gatesim:final/test=saturation,seed=11"

# Clock gate clones of release 1.2
# One clone's enable taken from a neighbouring gate changes its registers'
# clock function, which equivalence proves against the synthesized netlist.
[[fault]]
name = "l2_clone_enable_swapped"
build = "python3 tests/cases/l2_clone_faults.py enable-swapped build/flow/base_eco1/final.def"
needs = ["build/flow/base_eco1/final.v"]
fails = "equiv"

# One clone's test enable tied low stops its registers in scan shift.
# Sign-off proves equivalence with scan_en and test_mode low and traces no
# chain, so the project's scan shift check is the one that sees it.
[[fault]]
name = "l2_clone_test_enable_low"
build = "python3 tests/cases/l2_clone_faults.py test-enable-low build/flow/base_eco1/final.def"
command = "make check-scan VARIANT=base_eco1 THREADS=2"
needs = ["build/flow/base_eco1/final.def", "build/flow/base_eco1/final.v", "build/flow/base_eco1/final.odb"]
says = "check_scan_shift: FAIL chain"
