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

Both outlines are **signed off**: whole runs of the sign-off command at
commit 0e5dbf0 gave `SIGNOFF PASS` on each outline with every check
passed, the outline goals included (run r24, excerpts in `runs/signoff/`).
The RTL is frozen at commit 76da4d7 (see the plan, section RTL freeze),
both dies are fixed, and the routed smaller outline keeps the base's pins
on the west, east and south edges, as the committed pin plans in
`doc/pins/` give them. The smaller outline is drawn in
[doc/images/layout-b0.png](doc/images/layout-b0.png).

## Targets and results

Sign-off figures come from the whole runs of r24 (commit 0e5dbf0); the
other figures name their run (records in `runs/`). Paths through the banks
rest on their typical-only timing view and are estimates.

| target | specification | base | smaller outline | run |
|---|---|---|---|---|
| core clock, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.019 ns | setup slack +0.600 ns | +0.516 ns | r24 sign-off |
| hold at ff_n40C_1v95 | >= 0 | +0.095 ns | +0.102 ns | r24 sign-off |
| APB clock | 20 ns, 0.6 ns uncertainty | met (the slack above is the worst of both) | met | r24 sign-off |
| scan shift, 25 MHz, eight chains | no miss | setup +14.15 ns; 8 chains of 1,575 | +13.31 ns; 8 chains of 1,575 | r24 sign-off and scan check |
| clock insertion delay, every corner | <= 3.5 ns | 3.260 ns at ss (skew 0.830 ns) | 3.495 ns at ss (skew 0.992 ns) | r24 clock tree check, sign-off's max RC and 5% OCV |
| static IR drop per rail | <= 3% | 0.04% (0.64 mV) from ideal met5 pins | 0.04% (0.64 mV) | r24 sign-off |
| result latency | <= 480 cycles | 310 worst, 286 in the workload | same netlist | r24 sign-off bench |
| cells | about 38,000, at most 76,000 | 39,243 synthesized | same netlist | r24 sign-off size |
| utilization (taps and clock tree in) | 40% base, 47% smaller | 40.9% | 47.6% | r24 routed floorplan check |
| outline | 2:1, long side north; die area 3.225 to 3.31 mm2 base, 2.98 to 3.052 mm2 smaller | 2,544 x 1,272 um (3.236 mm2) | 2,544 x 1,174.08 um (2.987 mm2) | r24 sign-off goals |
| signals on met1 to met4 | met5 for power only | met1 to met4 | met1 to met4 | r24 sign-off routing |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r24 sign-off |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | same RTL | r24 sign-off |
| pins | W, E, S at base coordinates; N same x and order | as the pin plan | match, and as the pin plan | r24 routed floorplan check |
| power (workload, tt) | | 119.4 mW | 121.2 mW | r24 sign-off |

The IR figure assumes ideal supplies on every met5 pin shape of the block,
since met5 is the chip's grid, so it is the block's own share of the drop.
The mutant check caught 28 of the 30 mutants drawn from all logic (93.3%)
and 17 of the 20 drawn from control logic (85%), against bars of 85% and
70%.

## Build and test

The test command is

    make check

It confirms the tools, runs the sign-off command's lock, design, bench,
coverage and mutant checks, synthesizes, places both outlines with their
floorplan, scan and pin checks, proves the placed netlist equal to the RTL
and runs the early sign-off of both outlines (19 minutes in a clean clone
of the commit of run r21, on 15 cores shared with two sign-off runs).

`make signoff` rebuilds both outlines to GDS, runs the project's own clock
tree, routed floorplan and pin, scan shift and four-state reset checks,
writes the hand-off views and then runs the sign-off command on each outline
(about two hours). `make views VARIANT=base|b0` writes the hand-off views
(LEF abstract, netlists, SPEF, resolved SDC of both modes, and Liberty at
ss, tt and ff) into `build/views/`; see
[doc/integration.rst](doc/integration.rst). Other targets: `make synth`,
`make place|route|final|gds VARIANT=base|b0`, `make check-netlist`, `make
bench` (all testbench runs in Verilator), `make -f tb/bench.mk
bench-taps128` (model and bench at 128 taps), `make equivalence
NETLIST=...`.

`build/` holds every generated file and is never committed.

## Open items and known weaknesses

- The clock tree's latest sink at ss lies 0.24 ns (base) and 5 ps (smaller
  outline) inside the 3.5 ns limit, timed with sign-off's maximum RC and
  5% OCV. Two tree changes were tried and moved it later (run r23); the
  plan, section Clock tree, says why the margin stands.
- Hold slack at ff is +0.095 ns (base) and +0.102 ns (smaller), and paths
  into the banks rest on their typical-only view.
- The banks' address and mask pins see up to 0.093 ns of transition at ss,
  beyond the 0.04 ns top of the banks' tables, so their delays are
  extrapolated.
- Five mutants survive the bench: two of the 30 drawn from all logic and
  three of the 20 drawn from control logic. Two are equivalent to the RTL
  and three change nothing at the ports (run r20), but all five count
  against the score.
- The timing views are of the functional mode and leave out exceptions
  with `-through` or `-to`.
- The IR figure leaves out the chip's own grid and bumps.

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
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the SDC of the functional and scan-shift modes |
| `flow/` | one layout script a stage, the hand-off views, settings and the two outlines |
| `tools/` | the tool layer: synthesis script, make include, equivalence job |
| `scripts/` | the floorplan, clock tree and netlist checks, and their support scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface specification, the design review, the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts |
| `tests/` | inputs and benches of the project's own checks |
