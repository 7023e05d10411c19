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
