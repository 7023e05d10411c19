# STS first-path verifier, base outline

include = ["signoff/sts_fpv.limits.toml", "signoff/implementation.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/sts_fpv.v"
def = "build/flow/base/final.def"
gds = "build/flow/base/final.gds"

# Review cases put back, each caught by the bench run that covers it
[[fault]]
name = "dr1_unscaled_sum"
patch = "tests/cases/dr1_unscaled_sum.patch"
fails = "bench:run/test=fullscale,seed=6"

[[fault]]
name = "dr2_short_envelope"
patch = "tests/cases/dr2_short_envelope.patch"
fails = "bench:run/test=search,seed=7"

# the block is built at 96 taps, where a map fixed at 24 taps a bank still
# holds, so this fault is caught by the bench at 128 taps
[[fault]]
name = "dr3_fixed_bank_map"
patch = "tests/cases/dr3_fixed_bank_map.patch"
command = "make -f tb/bench.mk bench-taps128 BENCH_THREADS=1"
says = "BENCH FAIL"

[[fault]]
name = "dr4_nearest_candidates"
patch = "tests/cases/dr4_nearest_candidates.patch"
fails = "bench:run/test=search,seed=7"

[[fault]]
name = "dr5_port1_verifier"
patch = "tests/cases/dr5_port1_verifier.patch"
fails = "bench:run/test=search,seed=7"

[[fault]]
name = "dr6_early_handover"
patch = "tests/cases/dr6_early_handover.patch"
fails = "bench:run/test=backpressure,seed=8"

[[fault]]
name = "dr7_no_header_hunt"
patch = "tests/cases/dr7_no_header_hunt.patch"
fails = "bench:run/test=resets,seed=4"

[[fault]]
name = "dr8_sampled_core_reset"
patch = "tests/cases/dr8_sampled_core_reset.patch"
fails = "bench:run/test=registers,seed=5"

[[fault]]
name = "r2_1_stale_bytes_kept"
patch = "tests/cases/r2_1_stale_bytes_kept.patch"
fails = "bench:run/test=resets,seed=4"

[[fault]]
name = "r2_2_valid_beats_only"
patch = "tests/cases/r2_2_valid_beats_only.patch"
fails = "bench:run/test=stream,seed=9"

[[fault]]
name = "r2_3_no_underrun"
patch = "tests/cases/r2_3_no_underrun.patch"
fails = "bench:run/test=stream,seed=9"

[[fault]]
name = "r2_4_request_sync_reset_low"
patch = "tests/cases/r2_4_request_sync_reset_low.patch"
fails = "bench:run/test=resets,seed=4"

[[fault]]
name = "r2_5_late_set_status"
patch = "tests/cases/r2_5_late_set_status.patch"
fails = "bench:run/test=readback,seed=10"

# Clock power of release 1.2
# A quarter below release 1.1's clock network power in this outline, with
# the block's total power no higher than release 1.1's.
[[goal]]
figure = "clock_power_mw"
max = 12.80

[[goal]]
figure = "power_mw"
max = 119.45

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
build = "python3 tests/cases/l1_gated_clip_clock.py build/flow/base/final.def --flop 'g_lane[1].u_dump_lane.clip_event[0]*'"
fails = "gatesim:final/test=saturation,seed=11"

# Clock gate clones
# One clone's enable taken from a neighbouring gate changes its registers'
# clock function, which equivalence proves against the synthesized netlist.
[[fault]]
name = "l2_clone_enable_swapped"
build = "python3 tests/cases/l2_clone_faults.py enable-swapped build/flow/base/final.def"
needs = ["build/flow/base/final.v"]
fails = "equiv"

# One clone's test enable tied low stops its registers in scan shift.
# Sign-off proves equivalence with scan_en and test_mode low and traces no
# chain, so the project's scan shift check is the one that sees it.
[[fault]]
name = "l2_clone_test_enable_low"
build = "python3 tests/cases/l2_clone_faults.py test-enable-low build/flow/base/final.def"
command = "make check-scan VARIANT=base THREADS=2"
needs = ["build/flow/base/final.def", "build/flow/base/final.v", "build/flow/base/final.odb"]
says = "check_scan_shift: FAIL chain"

# Search of release 1.2, case L3-1 of the design review
# The floor pass and the verifier read every subset pair and the scan tests
# one tap a cycle, so a one-group packet behind a full search misses 480.
[[fault]]
name = "l3_serial_search"
patch = "tests/cases/l3_serial_search.patch"
fails = "bench:run/test=backtoback,seed=12"
