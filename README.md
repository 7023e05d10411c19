# Benitoite-FPD: STS first-path verifier

`sts_fpv` is the first-path verifier of a UWB secure-ranging transceiver. It
correlates each packet's scrambled timestamp sequence against the chip
samples from the demodulator, builds one channel impulse response for each of
eight key-derived subsets in eight SRAM banks, finds and checks the first
path, and sends a 64-bit result to the ranging controller. It is built in
sky130 (sky130hd cells, `sky130_sram_1kbyte_1rw1r_32x256_8` banks) with 96
taps for 83.2 MHz at the slow corner, in a base outline and in the next
stepping's shorter outline from the same frozen netlist.

![Routed base outline, 2,544 x 1,272 um](doc/images/layout.png)

**Release 1.2** (**signed off**, commit 28798b2) rebuilds the clock tree of
both outlines from the same frozen netlist and placement and carries the
release 1.1 flag ECO onto the new databases; see [Release 1.2](#release-12).
Its clean-clone release run (r30) gave `SIGNOFF PASS` with the release bars
on both ECO configurations, the release 1.2 layouts, with their clock power
goals met, and on the smaller outline without the flag; the base without
the flag lost one routing-check tile to the machine's memory limit there
and passed in a rerun of its sign-off in the same clone. The head's `make` and `make signoff` build release 1.2.
**Release 1.1** (commit 4554848) adds the CIR saturation flag (result bit
55) and ID version 0x02 as an ECO on both routed release 1.0 databases; see
[Release 1.1](#release-11) and [Rebuilding a release](#rebuilding-a-release).

Both outlines are **signed off** and released as **release 1.0** (commit
7538df2): a clean-clone `make signoff` with the sign-off command's release
bars gave `SIGNOFF PASS` on each outline with every check passed and
nothing pending, the outline goals, the recorded figures and the design
review's faults included (run r25, excerpts in `runs/signoff/`). The RTL is
frozen at commit 76da4d7 (see the plan, section RTL freeze), both dies are
fixed, and the routed smaller outline keeps the base's pins on the west,
east and south edges, as the committed pin plans in `doc/pins/` give them.
The smaller outline is drawn in
[doc/images/layout-b0.png](doc/images/layout-b0.png). Commits after the
release add records and a stop in the clock tree check for parasitics that
do not fit the layout; the layouts and every figure below are unchanged
(see the record of r25). What stays open is listed under known weaknesses
below.

## Release 1.2

Release 1.1's clock tree was the weakest part of its hand-off: the smaller
outline's latest sink at ss was 3 ps inside the 3.5 ns limit, the skew was
0.83 and 0.99 ns, and 17.07 and 18.15 mW of the two outlines' power was
clock power, most of it in buffers that padded every branch to the gated
ones. Release 1.2 builds the tree with the project's own script
(`flow/cts.tcl`, plan section Clock tree): four stages to every sink, a
root above the pin for each arm, a node for each zone, a clone of the
clock gate for each cluster of about 100 flip-flops (or a branch buffer for
the free ones) and a leaf for about 18 sinks, cut again wherever its sinks
spread over 250 um and refined toward the groups' centres; a bank's clock
pin on the edge that faces the middle band hangs on the band's leaves.
Early branches are slowed by smaller cells, and the timing ECO stage
balances again on the extracted wires and makes larger every leaf that
routing left over the slew bound. From the tree stage on, nets that drive
clock cells may take every signal layer (the router keeps the long arms on
met3 and met4). The clones are a layout change of the frozen netlist,
which equivalence proves. `pclk` keeps a tree of its own. The repairs
after the tree rebuild no logic, so the flag ECO (`eco/eco1.tcl`) finds its
tapped nets on the new databases; it picks its clock leaves from the new
tree's arrivals and keeps off the latest leaves and those near the slew
limit. The project's clock tree check fails on any cell other than a clock
buffer, inverter or gate on the tree, and reads open items from
`signoff/pending`.

One clean-clone `make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r30
FLOW_THREADS=7` at commit 28798b2 (run r30, 7,517 s on 15 cores) rebuilt
all four layouts with the DEF checksums of the development build and gave,
with the release bars, `SIGNOFF PASS` on both ECO configurations (32
checks each, the clock power goals and the five ECO faults among them) and
on the smaller outline without the flag. The base without the flag failed
on one item: the machine's memory limit killed one tile of its routing
check's rule check while all four sign-off runs and the own checks shared
47 GB; its 30 other checks passed, its 13 review faults caught among them.
`make signoff-run-base SIGNOFF_ARGS=--release` in the same clone, on
the same layouts, then gave `SIGNOFF PASS` on the base too (31 passed,
4,148 s). Every own check of the run passed (clock tree,
routed floorplan and pin plans, equivalence of the four final netlists,
scan shift, four-state reset, and the planted faults of each), the lock
check passed, and the hand-off was packed with PASS manifests for both ECO
layouts. `make signoff` now runs at most two sign-off runs beside the own
checks.

Figures of the ECO layouts (run r30 at commit 28798b2, whose layouts have
the DEF checksums of the development build of the same flow; the
project's clock tree check, and sign-off's own figures), with release
1.1's beside them (run r27, commit 4554848):

| target | limit | base 1.1 | base 1.2 | smaller 1.1 | smaller 1.2 | state |
|---|---|---|---|---|---|---|
| latest clock sink at ss (max RC, 5% OCV) | 3.0 ns | 3.261 ns | 2.840 ns | 3.497 ns | 2.941 ns | met |
| skew at ss | 0.5 ns | 0.831 ns | 0.480 ns | 0.992 ns | 0.649 ns | met in the base; missed in the smaller outline, listed |
| insertion at tt and ff | 3.5 ns | | 1.572, 1.040 ns | | 1.606, 1.058 ns | met |
| clock power (workload, tt) | 12.80 / 13.61 mW | 17.07 mW | 12.765 mW | 18.15 mW | 13.333 mW | met |
| power (workload, tt) | release 1.1's | 119.45 mW | 115.35 mW | 121.27 mW | 117.40 mW | met |
| setup slack, func at ss | >= 0 | +0.600 ns | +0.731 ns | +0.515 ns | +0.332 ns | met |
| hold slack at ff | >= 0 | +0.096 ns | +0.101 ns | +0.102 ns | +0.101 ns | met |
| clock pin slew at tt | 150 ps | | 146.1 ps | | 142.2 ps | met |
| electrical (slew, load, fanout) | clean | clean | clean | clean | clean | met |
| structure of the tree | clock buffers, inverters and gates only | | met | | met | met |
| flag ECO: cells added, nets rerouted, start cells moved | 200, 400, 0 | | 79, 260, 0 | | 79, 376, 0 | met |
| SIGNOFF PASS with the release bars | every configuration | PASS (r27) | PASS with the flag; PASS without it on a rerun (memory limit in the first) | PASS (r27) | PASS with and without the flag | met |

Release 1.1's clock power figures are the ones the goals were set from
(a quarter below them): release 1.2 is 25.2% (base) and 26.5% (smaller)
below them, with 0.035 mW and 0.28 mW of margin. The routed DEF checksums
of the r30 layouts are in the record `runs/r30_clock_power.rst`, with the
trials since r29; r28 and r29 hold the earlier ones. The clock tree
pictures of the ECO layouts,
[doc/images/clock-tree-base.png](doc/images/clock-tree-base.png) and
[doc/images/clock-tree-b0.png](doc/images/clock-tree-b0.png), draw the
roots, nodes, gate clones, branch buffers and leaves over the die, and
[doc/images/layout-r12-base.png](doc/images/layout-r12-base.png) and
[doc/images/layout-r12-b0.png](doc/images/layout-r12-b0.png) show the
routed ECO layouts. Excerpts of the release run are in
`runs/signoff/r30_*.txt`.

Closed in release 1.2, by run r30 at commit 28798b2: the tree rebuilt
from the frozen netlist with gate clones and four stages to every sink;
the latest sink at ss under 3.0 ns and every corner under 3.5 ns, and the
base's skew at ss under 0.5 ns (clock tree check); both clock power goals,
a quarter and more below release 1.1's; total power under release 1.1's;
sign-off's clock slew, electrical, timing, DRC, LVS, antenna, IR,
equivalence, gate simulation, crossings, lock and record checks on the
ECO layouts and the smaller outline's; the flag ECO carried onto the new
databases within its goals, with its leaves from the new tree's arrivals;
the five ECO faults, the two clone faults among them, caught on both ECO
configurations; `SIGNOFF PASS` with the release bars on both ECO
configurations in one clean-clone `make signoff`; every own check on all
four layouts in the same run; review rows L2-1 to L2-4, the stage budget
in the plan and the insertion figures in the integration notes.

What stays open in release 1.2 (the skew in `signoff/pending` with its
figure and cause; each item in the records of r28 to r30):

- Skew at ss in the smaller outline is 0.649 ns against 0.5 ns, on both of
  its layouts (0.715 ns in r29). Each arm is one stage from the pin to
  nodes 250 to 2,000 um away, and with the smaller outline's eight arms
  the tree stage estimated the nodes' outputs 0.48 ns apart, so the
  earliest sinks lead the latest by more than smaller cells take up. The
  base meets 0.5 ns (0.480 ns with the flag, 0.470 ns without).
- The clock power margins are small, 0.035 mW in the base: a later change
  to the tree or to the flag ECO's choice of leaves can cost the goal.
- The leaf refinement does not keep each leaf within the 250 um span cut:
  one leaf of the base and three of the smaller outline span 252 to
  299 um. Sign-off's clock pin slew passes on them (146.1 and 142.2 ps at
  worst against 150 ps).
- In the release run the base without the flag failed its routing check
  on the machine's memory limit, not on the layout; it passed in a rerun
  of that configuration's sign-off in the same clone, so no single run of
  `make signoff` has yet given all four verdicts PASS. `make signoff` now
  runs at most two sign-off runs beside the own checks.

## Rebuilding a release

Release 1.0 is commit 7538df2 and release 1.1 commit 4554848. Clone the
release commit, make `build/` (a link to a roomy folder serves), and run

    make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=NAME

which rebuilds that release's layouts from the RTL, signs them off and
packs its hand-off. For the layouts alone, `make synth eco-synth` followed
by `make signoff-layout-base signoff-layout-b0` serves at 4554848; one such
rebuild of release 1.1 in a separate worktree took 766 s and gave routed
DEFs with the checksums of r27 (base `da3fb385e1fc7c4987facfee14e7d8cd`,
smaller `0878134d6937fffdfa10f8f6a9de585b`, base ECO
`e6601133868e44cbe359e92eac41b250`, smaller ECO
`cdc3b81d109fa05c7593534f869532d0`).

Release 1.2 is commit 28798b2, and the head builds it too, by `make
signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=NAME FLOW_THREADS=7`; run r30
gave routed DEFs with these checksums, the same as the development build
of the same flow on 7 threads: base `c6dc5a6909d9cca5534ee8b5f80f7796`,
smaller `6f02a45e78ef96664af0c1e76162fd90`, base ECO
`ee47b3b40a08617d96315cfd8fbd02ed`, smaller ECO
`412b0dc8787da8516e38c46805b54373`. The later commits change comments,
records and the sign-off step's parallelism; a development build of all
four layouts at commit 5025d18 gave the same four checksums.

## Targets and results of release 1.0

Sign-off figures come from the release run r25 (commit 7538df2), which
repeated those of the recorded whole runs of r24 on the same layouts; the
other figures name their run (records in `runs/`). Paths through the banks
rest on their typical-only timing view and are estimates.

| target | specification | base | smaller outline | run |
|---|---|---|---|---|
| core clock, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.019 ns | setup slack +0.600 ns | +0.516 ns | r25 sign-off |
| hold at ff_n40C_1v95 | >= 0 | +0.095 ns | +0.102 ns | r25 sign-off |
| APB clock | 20 ns, 0.6 ns uncertainty | met (the slack above is the worst of both) | met | r25 sign-off |
| scan shift, 25 MHz, eight chains | no miss | setup +14.15 ns; 8 chains of 1,575 | +13.31 ns; 8 chains of 1,575 | r25 sign-off and scan check |
| clock insertion delay, every corner | <= 3.5 ns | 3.260 ns at ss (skew 0.830 ns) | 3.495 ns at ss (skew 0.992 ns) | r25 clock tree check, sign-off's max RC and 5% OCV |
| static IR drop per rail | <= 3% | 0.04% (0.64 mV) from ideal met5 pins | 0.04% (0.64 mV) | r25 sign-off |
| result latency | <= 480 cycles | 310 worst, 286 in the workload | same netlist | r25 sign-off bench |
| cells | about 38,000, at most 76,000 | 39,243 synthesized | same netlist | r25 sign-off size |
| utilization (taps and clock tree in) | 40% base, 47% smaller | 40.9% | 47.6% | r25 routed floorplan check |
| outline | 2:1, long side north; die area 3.225 to 3.31 mm2 base, 2.98 to 3.052 mm2 smaller | 2,544 x 1,272 um (3.236 mm2) | 2,544 x 1,174.08 um (2.987 mm2) | r25 sign-off goals |
| signals on met1 to met4 | met5 for power only | met1 to met4 | met1 to met4 | r25 sign-off routing |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r25 sign-off |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | same RTL | r25 sign-off |
| pins | W, E, S at base coordinates; N same x and order | as the pin plan | match, and as the pin plan | r25 routed floorplan check |
| power (workload, tt) | | 119.4 mW | 121.2 mW | r25 sign-off |

The IR figure assumes ideal supplies on every met5 pin shape of the block,
since met5 is the chip's grid, so it is the block's own share of the drop.
The mutant check caught 28 of the 30 mutants drawn from all logic (93.3%)
and 17 of the 20 drawn from control logic (85%), against bars of 85% and
70%.

## Release 1.1

The ranging controller needs to know when a packet's CIR clipped, since
clipped entries make the magnitudes, floors and the sidelobe test
meaningless. From release 1.1, result bit 55 is `SATURATED`: 1 when at
least one read-modify-write of an accepted packet's group dumps clipped
its I or Q total, 0 with `FRAMING` or `UNDERRUN`. The ID register's
version field is 0x02, so that software can tell a release 1.1 block from
a release 1.0 block, which always returns 0 in bit 55. No port, pin or
register address changes ([doc/interface.rst](doc/interface.rst)).

The change is an ECO on the released layouts, as the plan's section
"Saturation flag ECO" describes. `rtl/`, the model, the testbench and the
release flow stay as released; `eco/` holds the RTL, model and testbench
patches, which make applies to a copy in `build/eco1/src`, and the ECO
script `eco/eco1.tcl`, which adds ten flip-flops and their gates by query
to each outline's routed database after its timing ECO stage. The
release's timing ECO stage then runs once more with delay cells alone.
The added cells are marked in red in
[doc/images/layout-base-eco1.png](doc/images/layout-base-eco1.png) and
[doc/images/layout-b0-eco1.png](doc/images/layout-b0-eco1.png).

Both ECO layouts are **signed off** as **release 1.1** (commit 4554848):
one clean-clone `make signoff` with the sign-off command's release bars
rebuilt release 1.0, gave `SIGNOFF PASS` on its two outlines with the
same layouts and figures as r25, built both ECOs and gave `SIGNOFF PASS`
on both ECO configurations, with the ECO's goals met, the three faults of
the late change caught, the recorded figures compared and nothing pending
(run r27, 128 minutes; excerpts in `runs/signoff/sts_fpv_eco1.txt` and
`sts_fpv_b0_eco1.txt`). The project's own checks passed on both ECO
layouts. `make handoff` packs release 1.1 into `build/handoff/base_eco1/`
and `build/handoff/b0_eco1/` beside the release 1.0 folders.

Figures come from run r27 at commit 4554848 unless a row says otherwise;
commits after it change no layout (the ECO rerun at f5bac48 gave the same
routed DEFs).

| target | specification | base ECO | smaller outline ECO | run (commit 4554848) |
|---|---|---|---|---|
| cells added by the ECO | at most 200 | 78 (77 by the script, 1 hold delay cell) | 79 | r27 sign-off goals |
| nets rerouted | at most 400 | 241 | 359 | r27 sign-off goals |
| start cells moved | none | 0 | 0 | r27 sign-off goals and frozen placement |
| ports, pins, pin order, outline | unchanged | unchanged | unchanged | r27 sign-off frozen, and the pin plans |
| setup slack, func at ss | >= 0 | +0.600 ns (1.0: +0.600) | +0.515 ns (1.0: +0.516) | r27 sign-off |
| hold slack at ff | >= 0 | +0.096 ns (1.0: +0.095) | +0.102 ns (1.0: +0.102) | r27 sign-off |
| clock insertion delay at ss | <= 3.5 ns | 3.261 ns (1.0: 3.260) | 3.497 ns (1.0: 3.495) | r27 clock tree check |
| static IR drop | <= 3% | 0.04% | 0.04% | r27 sign-off |
| result latency | <= 480 cycles | 310 worst, 286 in the workload | same | r27 sign-off bench |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r27 sign-off |
| equivalence with the patched RTL | proved | 24 s | 30 s | r27 own check and sign-off |
| power (workload, tt) | | 119.4 mW (1.0: 119.4) | 121.3 mW (1.0: 121.2) | r27 sign-off |

Each ECO layout has its own sign-off configuration (`signoff/sts_fpv_eco1.toml`,
`signoff/sts_fpv_b0_eco1.toml`) with its outline's locked limits, a
`[frozen]` table against the release 1.0 database (ports, pins, pin order,
outline, placement) and the ECO's goals. Their bench, gate simulation,
coverage, mutants, equivalence and RTL checks run on the patched copy.
The three faults of the late change's review (the flag taken from the
wrong set, the flag not cleared at acceptance, a clip register on a gated
clock leaf) are their fault entries, and the design review lists L1-1 to
L1-4 with their tests.

Closed in release 1.1: the flag and the version in both outlines, every
target of the ECO, the three faults of the late change and the review
rows L1-1 to L1-4, each with the run above.

What stays open in release 1.1, beyond the known weaknesses of release
1.0 below:

- The smaller outline's latest clock sink at ss is 3.497 ns, 3 ps inside
  the 3.5 ns limit (2 ps later than in release 1.0).
- No test shows the core reset's clear of the flags at the ports, since
  acceptance clears them as well (see the design review).
- The overflow, load and ID terms that the ECO taps are inner nets of the
  release netlist, found by simulation and proved by equivalence; a new
  release netlist would need them found again.

## Release 1.0

Release 1.0 is commit 7538df2. From a clean clone of it, `make signoff
SIGNOFF_ARGS=--release SIGNOFF_RUN=r25` rebuilt both outlines from the RTL
to GDS, ran the project's own checks and the sign-off command with its
release bars on both outlines, and packed the hand-off, in 60
minutes on 15 cores (run r25). Both outlines gave `SIGNOFF PASS` with
nothing pending, the design review's 13 faults caught and the recorded
figures of r24 repeated.

`make handoff` writes one folder for each outline under `build/handoff/`,
with a manifest of checksums that names the commit and the sign-off run:

| folder | contents |
|---|---|
| `layout/` | GDS, routed database (ODB and DEF), pin plan |
| `views/` | LEF abstract, netlist with and without supplies, Liberty and SPEF at ss (max RC), tt (nominal) and ff (min RC) |
| `constraints/` | resolved SDC of the functional and scan-shift modes |
| `records/` | the sign-off report and excerpt, and the table of runs |

[doc/integration.rst](doc/integration.rst) says how to take an outline
into the top and what the views leave out. Nothing in the package is
committed; the pin plans are also in `doc/pins/`.

Known weaknesses:

- The banks have a typical-only timing view, so every path through a bank
  is an estimate, and their address and mask pins see up to 0.093 ns of
  transition at ss, beyond the 0.04 ns top of their tables, so those
  delays are extrapolated.
- The clock tree's latest sink at ss lies 0.24 ns (base) and 5 ps (smaller
  outline) inside the 3.5 ns limit, timed with sign-off's maximum RC and
  5% OCV. Two tree changes were tried and moved it later (run r23); the
  plan, section Clock tree, says why the margin stands.
- Hold slack at ff is +0.095 ns (base) and +0.102 ns (smaller).
- Five mutants survive the bench: two of the 30 drawn from all logic and
  three of the 20 drawn from control logic. Two are equivalent to the RTL
  and three change nothing at the ports (run r20), but all five count
  against the score.
- Three review faults put back only part of their case (see the design
  review), and the flag read without its synchronizer in R2-4 is shown by
  no test.
- The IR figure assumes ideal supplies on the block's met5 pins and leaves
  out the chip's own grid and bumps.
- The timing views are of the functional mode and leave out exceptions
  with `-through` or `-to`.

To rebuild, clone the release commit, make `build/` (a link to a roomy
folder serves), and run the command above; `make check` alone takes about
ten minutes.

## Build and test

The test command is

    make check

It confirms the tools, runs the sign-off command's lock, design, bench,
coverage and mutant checks, applies the release 1.1 patches to a copy and
runs the lock, design and bench checks of its sign-off configuration,
synthesizes, places both outlines with their
floorplan, scan and pin checks, proves the placed netlist equal to the RTL
and runs the early sign-off of both outlines (11 minutes in a clean clone
of the release commit, on 15 cores shared with the release run).

`make signoff` rebuilds both outlines to GDS side by side, through the
timing ECO stage, each followed by its saturation flag ECO, then runs the
project's own checks (clock tree at sign-off's RC corners, routed
floorplan and pin plans, equivalence of the final netlists, scan shift and
four-state reset) beside the sign-off command on all four layouts, and
ends with `make handoff`, which packs the two ECO layouts of release 1.2;
a failing check or sign-off run fails the target after the rest have run
and the hand-off is packed with the verdicts. Pass the sign-off
command's arguments in `SIGNOFF_ARGS` (`--release`, `--record`) and the
run's name in `SIGNOFF_RUN`. `make views VARIANT=base|b0` writes the
hand-off views into `build/views/`, and `make pin-plans` writes the pin
plans into `doc/pins/`; see [doc/integration.rst](doc/integration.rst).
Other targets: `make synth`, `make place|route|eco|final|gds
VARIANT=base|b0`, `make eco-src|eco-synth|eco-bench` (the patched copy,
its synthesis and its bench), `make eco1-layout VARIANT=base|b0`, `make
eco1-equivalence VARIANT=base|b0`, `make eco1-images`, `make clock-tree-images`, `make check-netlist`, `make bench` (all testbench runs
in Verilator), `make -f tb/bench.mk bench-taps128` (model and bench at
128 taps), `make equivalence NETLIST=...`.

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
| `rtl/` | the SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | release 1.1: the RTL, model and testbench patches, the patched design's description, the ECO script and its picture script |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the SDC of the functional and scan-shift modes |
| `flow/` | one layout script a stage, the hand-off views, settings and the two outlines |
| `tools/` | the tool layer: synthesis script, make include, equivalence job |
| `scripts/` | the floorplan, clock tree and netlist checks, the writers of the pin plans, hand-off manifest and sign-off excerpts, and their support scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface specification, the design review, the integration notes, the pin plans and the layout pictures |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts |
| `tests/` | inputs and benches of the project's own checks, and the design review's fault patches |
