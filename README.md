# Benitoite-FPD: STS first-path verifier

`sts_fpv` is the first-path verifier of a UWB secure-ranging transceiver. It
correlates each packet's scrambled timestamp sequence against the chip
samples from the demodulator, builds one channel impulse response for each of
eight key-derived subsets in eight SRAM banks, finds and checks the first
path, and sends a 64-bit result to the ranging controller. It is built in
sky130 (sky130hd cells, `sky130_sram_1kbyte_1rw1r_32x256_8` banks) with 96
taps for 83.2 MHz at the slow corner, in a base outline and in the next
stepping's shorter outline from the same frozen netlist.

![Routed base outline, 2,556 x 1,278 um](doc/images/layout.png)

**Release 1.3** (commit f05ad9f) repairs the result latency of a packet
that waits behind another packet's search, which releases 1.0 to 1.2
missed, builds both outlines with the saturation flag in the RTL, and
derives the outline again for the larger netlist; see
[Release 1.3](#release-13). One clean-clone `make signoff
SIGNOFF_ARGS=--release SIGNOFF_RUN=r32 FLOW_THREADS=7` at that commit
(run r32, 4,119 s) gave **`SIGNOFF PASS` on both outlines**, with every
own check passed and the hand-off packed with PASS manifests; the
smaller outline's skew at ss stays open in `signoff/pending` (a project
goal, not a sign-off check). The head's `make signoff` builds release 1.3.

## Release 1.3

A packet whose search had to wait for the previous packet's search missed
the 480-cycle result latency in releases 1.0 to 1.2: a one-group packet
that starts on the beat after another packet's last pulse got its result
530 cycles after its own last pulse at 96 taps (671 at 128 taps), with
the result queue empty. The testbench did not count such results, so
those releases reported the target met. Release 1.3 repairs the search
side and the check:

- The floor pass and the verifier read only the subset pairs that received
  a group, and the candidate search tests two stored taps a cycle (plan,
  sections Data flow and Cycle budget). A full search takes 208 cycles at
  96 taps and 256 at 128, a one-pair search 112 and 136. Results are
  unchanged.
- Every normal result is held to 480 cycles from its own last pulse beat,
  less only the cycles in which two results wait in the queue, and counts
  in the bench's figure. The bench run `backtoback` sends the failing case
  with the longest searches.
- The saturation flag of release 1.1 is part of the RTL, so both outlines
  are built from one netlist (39,775 cells, 12,814 flip-flops) and there
  are no ECO layouts. The netlist grew by 1.9%, and the outline is derived
  again by the plan's rule: 2,556 x 1,278 um and 2,556 x 1,180.08 um (2,544
  x 1,272 and 2,544 x 1,174.08 um before). The north and south pins keep
  their x, and the west and east pins move up by 3.40 um
  ([doc/integration.rst](doc/integration.rst)).
- The layout flow, its clock tree included, is release 1.2's, except that
  the smaller outline cuts its west side into arms of four nodes: with
  six, the far west arm's nodes saw 0.762 ns of slew at ss in the release
  run r31, over the 0.75 ns limit (plan, section Clock tree).

Figures of release 1.3 (release run r32 at commit f05ad9f: the sign-off
command's own figures and the project's checks from that run, whose base
layout has the DEF checksum of r31's; records `runs/r31_latency_repair.rst`
and `runs/r32_release_1_3.rst`):

| target | specification | base | smaller outline | state |
|---|---|---|---|---|
| core clock, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.019 ns | setup slack +0.323 ns | +0.535 ns | met |
| hold at ff_n40C_1v95 | >= 0 | +0.100 ns | +0.100 ns | met |
| APB clock | 20 ns, 0.6 ns uncertainty | met (the slack above is the worst of both) | met | met |
| scan shift, 25 MHz, eight chains | no miss | setup +17.07 ns; 8 chains of 1,601 to 1,602 | +16.54 ns; 8 chains of 1,601 to 1,602 | met |
| clock insertion delay, every corner | <= 3.5 ns | 2.750 ns at ss, 1.539 at tt, 1.018 at ff | 2.993, 1.640, 1.069 ns | met (the project's own limit at ss is 3.0 ns) |
| skew at ss (the project's clock tree goal) | 0.5 ns | 0.342 ns | 0.620 ns | met in the base; missed in the smaller outline, listed |
| static IR drop per rail | <= 3% | 0.036% (0.65 mV) from ideal met5 pins | 0.036% (0.65 mV) | met |
| result latency, last pulse beat to `res_valid` | <= 480 cycles | 330 worst (`backtoback`), 234 in the workload; 415 at 128 taps | same netlist | met |
| cells | about 38,000, at most 76,000 | 39,775 synthesized (39,767 by sign-off's count) | same netlist | met |
| utilization (taps and clock tree in) | 40% base, 47% smaller | 40.0% | 47.6% | met |
| outline | 2:1, long side north; die area 3.225 to 3.31 mm2 base, 2.98 to 3.052 mm2 smaller | 2,556 x 1,278 um (3.267 mm2) | 2,556 x 1,180.08 um (3.016 mm2) | met |
| signals on met1 to met4 | met5 for power only | met1 to met4 | met1 to met4 | met |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | met |
| coverage | 90% lines and branches | 99.7% lines, 98.5% branches | same RTL | met |
| pins | W, E, S at base coordinates; N same x and order | as the pin plan | match, and as the pin plan | met |
| clock power (workload, tt), release 1.2's goals | 12.80 / 13.61 mW | 12.675 mW | 13.159 mW | met |
| power (workload, tt), release 1.1's | 119.45 / 121.27 mW | 115.14 mW | 116.70 mW | met |
| `SIGNOFF PASS` with the release bars | both outlines | PASS (31 checks, 19 faults caught) | PASS (32 checks, 5 faults caught) | met |

The latency figures are the bench's (96 taps in sign-off, 128 taps in
`make check`); the IR figure assumes ideal supplies on every met5 pin
shape of the block, since met5 is the chip's grid. Paths through the banks
rest on their typical-only timing view and are estimates. The mutant check
caught 28 of the 30 mutants drawn from all logic and 17 of the 20 drawn
from control logic, against bars of 85% and 70%.

Closed in release 1.3, by run r32 at commit f05ad9f: the result latency
of a packet behind another search (330 cycles at 96 taps, 415 at 128,
bench `backtoback`), the bench's check of every result, the flag in the
RTL with both outlines built from one netlist, the outline derived again
within the specification's die areas, the smaller outline's clock slew,
both clock power goals of release 1.2, and `SIGNOFF PASS` with the release
bars on both outlines in one clean-clone `make signoff`.

Closed after release 1.3, by run r33 at commit 7c02a4c (bench only, no
change to the design): the ENVn row of the interface specification lists
only the entries below TAPS/4, and the bench's register-map case passes at
104 and 120 taps.

What stays open in release 1.3 (the skew and the 104-tap `fullscale` run
in `signoff/pending` with their figures and causes; each item in the records of r28 to r31 and r33):

- Skew at ss in the smaller outline is 0.620 ns against 0.5 ns (0.649 ns
  in release 1.2, 0.544 ns in r31, whose far west arm broke the slew
  limit). Each arm is one stage from the pin to nodes 250 to
  2,000 um away, and with the smaller outline's eight arms the earliest
  sinks lead the latest by more than smaller cells take up. The base
  meets 0.5 ns (0.342 ns).
- The smaller outline's latest clock sink at ss is 2.993 ns, 7 ps inside
  the clock tree check's 3.0 ns (the specification's limit is 3.5 ns).
- The leaf refinement does not keep each leaf within the 250 um span cut:
  in r30 one leaf of the base and three of the smaller outline spanned 252
  to 299 um; the leaves of r31 and r32 were not counted. Sign-off's clock pin slew
  passes.
- The bench counts a result that enters the queue behind a result held by
  `res_ready` at its earliest possible entry, since the ports cannot show
  the exact cycle, so under long back-pressure a late result can pass it.
- The specification allows every multiple of 8 from 96 to 128 taps, and
  the project builds 96 and runs the bench at 96 and 128. At 120 taps
  every bench run passes. At 104 taps every run but `fullscale` passes,
  and `fullscale` fails its own check that the many-path case drives a
  subset floor times 255 to bit 27. With seed 6 the channel it draws at
  104 taps reaches 129,956,925, 3% short (run r33 at commit 7c02a4c,
  `make -f tb/bench.mk bench-taps104`).
- The candidate list of the repaired scan has a path for two candidates
  in one cycle that is never taken, since two neighbouring taps cannot
  both be local maxima; it costs a few cells in both outlines.
- Five mutants survive the bench (2 of the 30 drawn from all logic and 3
  of the 20 from control logic); two of them lie in the repaired search
  and were not analysed.
- The banks have a typical-only timing view, so every path through a bank
  is an estimate, and their address and mask pins see more transition at
  ss than the 0.04 ns top of their tables.
- The IR figure assumes ideal supplies on the block's met5 pins and leaves
  out the chip's own grid and bumps. The timing views are of the
  functional mode and leave out exceptions with `-through` or `-to`.
- Three review faults put back only part of their case, the flag read
  without its synchronizer in R2-4 is shown by no test, and no test shows
  the core reset's clear of the saturation flags at the ports (see the
  design review).
- The die is 12 um wider and 6 um taller than in releases 1.0 to 1.2, and
  the west and east pins lie 3.40 um higher, so a top built for an earlier
  release must move them.

## Earlier releases

Releases 1.0 to 1.2 miss the result latency in the case above (530 cycles
at 96 taps), which their testbenches did not count; their records and
excerpts in `runs/` give the figures that they reported.

| release | commit | content | sign-off |
|---|---|---|---|
| 1.0 | 7538df2 | both outlines from the RTL frozen at 76da4d7 | `SIGNOFF PASS` on both (run r25) |
| 1.1 | 4554848 | the saturation flag (result bit 55, ID version 0x02) as an ECO on both routed release 1.0 databases | `SIGNOFF PASS` on both ECO configurations and both outlines (run r27) |
| 1.2 | 28798b2 | the clock tree rebuilt by the project's own script, with the flag ECO carried onto the new databases | `SIGNOFF PASS` on both ECO configurations and the smaller outline, the base on a rerun (run r30) |

To rebuild one, clone its commit, make `build/` (a link to a roomy folder
serves), and run `make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=NAME`
(with `FLOW_THREADS=7` for releases 1.2 and 1.3; the head builds release
1.3). The flag ECO's scripts, patches,
variant files and sign-off configurations stay in `eco/` and run as written
at commit 90e0fce; nothing in the build or CI reads them.

## Build and test

The test command is

    make check

It confirms the tools, runs the sign-off command's lock, design, bench,
coverage and mutant checks, synthesizes, places both outlines with their
floorplan, scan and pin checks, proves the placed netlist equal to the RTL
and runs the early sign-off of both outlines.

`make signoff` rebuilds both outlines to GDS side by side, through the
timing ECO stage, then runs the project's own checks (clock tree at
sign-off's RC corners, routed floorplan and pin plans, the clock gate
clone merge faults, equivalence of the final netlists, scan shift and
four-state reset) beside the sign-off command on both layouts, and ends
with `make handoff`, which packs both outlines into `build/handoff/`; a
failing check or sign-off run fails the target after the rest have run
and the hand-off is packed with the verdicts. Pass the sign-off command's
arguments in `SIGNOFF_ARGS` (`--release`, `--record`) and the run's name in
`SIGNOFF_RUN`. `make views VARIANT=base|b0` writes the hand-off views into
`build/views/`, and `make pin-plans` writes the pin plans into
`doc/pins/`; see [doc/integration.rst](doc/integration.rst). Other
targets: `make synth`, `make place|route|eco|final|gds VARIANT=base|b0`,
`make clock-tree-images`, `make check-netlist`, `make bench` (all
testbench runs in Verilator), `make -f tb/bench.mk bench-taps128` (model
and bench at 128 taps), `make equivalence NETLIST=...`.

`build/` holds every generated file and is never committed.

## Tools

The project needs the installed `signoff` command (its sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions, and Verilator,
Yosys, OpenROAD, KLayout and the sky130A kit (`$PDK_ROOT`, `$FLOW_HOME` for
the sky130hd platform views). Only `SIGNOFF PASS` from `signoff run` is
signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | the saturation flag ECO of releases 1.1 and 1.2 (patches, script, variant files, sign-off configurations), which runs at commit 90e0fce and not in the build |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the SDC of the functional and scan-shift modes |
| `flow/` | one layout script a stage, the hand-off views, settings and the two outlines |
| `tools/` | the tool layer: synthesis script, make include, equivalence job |
| `scripts/` | the floorplan, clock tree and netlist checks, the writers of the pin plans, hand-off manifest and sign-off excerpts, and their support scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface specification, the design review, the integration notes, the pin plans and the layout pictures |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts |
| `tests/` | inputs and benches of the project's own checks, and the design review's fault patches |
