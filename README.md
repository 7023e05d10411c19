# Benitoite-FPD: STS first-path verifier

`sts_fpv` is the first-path verifier of a UWB secure-ranging transceiver. It
correlates each packet's scrambled timestamp sequence against the chip
samples from the demodulator, builds one channel impulse response for each of
eight key-derived subsets in eight SRAM banks, finds and checks the first
path, and sends a 64-bit result to the ranging controller. It is built in
sky130 (sky130hd cells, `sky130_sram_1kbyte_1rw1r_32x256_8` banks) for
83.2 MHz at the slow corner, in a base outline and in the next stepping's
shorter outline from the same netlist.

![Placement of the base outline](doc/images/placement.png)

The design is **not signed off**. It is placed in both outlines; the clock
tree, routing, GDS and the whole sign-off run are still to come, and every
miss is listed in `signoff/pending`.

## Targets and results

Figures come from the runs named beside them (records in `runs/`), at commit
`HEAD` of this README unless a commit is given. Placement figures use ideal
clocks and the banks' typical-only timing view, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.36 ns uncertainty | 12.019 ns, WNS >= 0 | WNS +0.384 ns at detailed placement (base), +0.087 ns (smaller outline) | r07 |
| scan shift at 25 MHz, eight chains | no setup miss | WNS +16.25 ns (base); 8 chains of 1,575 flops | r07 |
| hold at ff_n40C_1v95 | >= 0 | +0.077 ns (base), +0.021 ns (smaller) at placement | r07 |
| result latency | <= 480 cycles | see `bench_max_result_latency_cycles` in the bench run | `make check-function` |
| cells | about 38,000 (ceiling 76,000) | 39,251 after synthesis at 96 taps | `make synth` |
| utilization, base | 40% | 39.9% at placement | r07 |
| utilization, smaller outline | 47% | 46.9% at placement | r07 |
| insertion delay | <= 3.5 ns at every corner | not built yet | |
| static IR drop | <= 3% per rail | not measured yet | |
| signals on met1 to met4 | | not routed yet | |
| equivalence, placed netlist against RTL | proved | proved in 21 s | `make check-equivalence` |

## Build and test

The test command is

    make check

It confirms the tools, runs the sign-off command's lock, design, bench and
mutant checks, synthesizes, places both outlines with their floorplan
checks, proves the placed netlist equal to the RTL and runs the early
sign-off of both outlines. Other targets: `make synth`, `make place
VARIANT=base|b0`, `make bench` (all testbench runs in Verilator),
`make bench-taps128` (model and bench at 128 taps), `make equivalence
NETLIST=...`.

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
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the SDC of the functional and scan-shift modes |
| `flow/` | one layout script a stage, settings and the two outlines |
| `tools/` | the tool layer: synthesis script, make include, equivalence job |
| `scripts/` | the floorplan check and helpers |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | the plan, the interface specification, the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |
