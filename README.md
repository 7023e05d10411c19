# Benitoite-FPD: STS first-path verifier

`sts_fpv` is the first-path verifier of a UWB secure-ranging transceiver. It
correlates each packet's scrambled timestamp sequence against the chip
samples from the demodulator, builds one channel impulse response for each of
eight key-derived subsets in eight SRAM banks, finds and checks the first
path, and sends a 64-bit result to the ranging controller. It is built in
sky130 (sky130hd cells, `sky130_sram_1kbyte_1rw1r_32x256_8` banks) with 96
taps for 83.2 MHz at the slow corner, in a base outline and in the next
stepping's shorter outline from the same netlist.

![Routed base outline](doc/images/layout.png)

The design is **not signed off**. Both outlines are routed to GDS. The
last whole sign-off run of each outline passed every check but `record`,
which failed because no figures had been recorded yet. The figures are now
in `runs/signoff.csv`, and the record check then passed on both outlines in
a run of the checks that give them (r16), but no single whole run has given
SIGNOFF PASS yet. The RTL is not frozen yet. See "Open items" below.

## Targets and results

Figures come from the runs named beside them (records in `runs/`). Base
figures come from the whole sign-off run of run r12's layout (commit
4669c4d, excerpt in `runs/signoff/sts_fpv.txt`), and smaller-outline figures
from the whole run of run r13's layout (`runs/signoff/sts_fpv_b0.txt`); this
commit rebuilds both layouts to the same slack (r14). Paths
through the banks rest on their typical-only timing view and are estimates.

| target | specification | base | smaller outline | run |
|---|---|---|---|---|
| core clock, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.019 ns | setup slack +0.907 ns | +0.149 ns | sign-off |
| hold at ff_n40C_1v95 | >= 0 | +0.098 ns | +0.087 ns | sign-off |
| APB clock | 20 ns, 0.6 ns uncertainty | met (setup slack above is the worst of both) | met | sign-off |
| scan shift, 25 MHz, eight chains | no miss | setup +14.58 ns; 8 chains of 1,575 | +12.80 ns; 8 chains of 1,575 | sign-off; r11 |
| clock insertion delay, every corner | <= 3.5 ns | 3.089 ns at ss (skew 0.946 ns) | 3.340 ns at ss (skew 0.916 ns) | check-clock-tree, r14, r13 |
| static IR drop per rail | <= 3% | 0.04% (0.64 mV) from ideal met5 pins | 0.04% (0.64 mV) | sign-off |
| result latency | <= 480 cycles | 310 worst, 286 in the workload | same netlist | sign-off bench |
| cells | about 38,000, at most 76,000 | 39,243 synthesized | same netlist | sign-off size |
| utilization | 40% base, 47% smaller | 39.9% | 46.9% | r07 (floorplan check) |
| signals on met1 to met4 | met5 for power only | met1 to met4 | met1 to met4 | sign-off routing |
| DRC, LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | sign-off |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | same RTL | sign-off coverage |
| pins on west, east, south edges | same in both outlines | | match | floorplan check |

The IR figure assumes ideal supplies on every met5 pin shape of the block,
since met5 is the chip's grid, so it is the block's own share of the drop.

## Build and test

The test command is

    make check

It confirms the tools, runs the sign-off command's lock, design, bench and
mutant checks, synthesizes, places both outlines with their floorplan
checks, proves the placed netlist equal to the RTL and runs the early
sign-off of both outlines (about 11 minutes on 15 cores).

`make signoff` rebuilds both outlines to GDS, runs the project's own clock
tree, scan shift and four-state reset checks, and then the sign-off command
on each outline. Other targets: `make synth`, `make place|route|final|gds
VARIANT=base|b0`, `make check-netlist`, `make bench` (all testbench runs in
Verilator), `make -f tb/bench.mk bench-taps128` (model and bench at 128
taps), `make equivalence NETLIST=...`.

`build/` holds every generated file and is never committed.

## Open items

- A whole sign-off run of both outlines at this commit, with the recorded
  figures.
- RTL freeze, and the hand-off views (LEF, Liberty, SPEF, SDC) from the
  Makefile.
- Integration notes in `doc/`.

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
| `flow/` | one layout script a stage, settings and the two outlines |
| `tools/` | the tool layer: synthesis script, make include, equivalence job |
| `scripts/` | the floorplan, clock tree and netlist checks, and their support scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | the plan, the interface specification, the design review |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts |
| `tests/` | inputs and benches of the project's own checks |
