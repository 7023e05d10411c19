r26: saturation flag ECO
========================

The saturation flag of release 1.1 went into both routed release databases
as a functional ECO (``eco/eco1.tcl``, plan section "Saturation flag ECO").
Each version of the script ran on the release database after its timing
ECO stage, and the release's timing ECO stage, finish and GDS stages ran
again on the result. This record gives the versions that decided
something, then the figures of the last one, which the whole sign-off runs
with ``--record`` read (``signoff run signoff/sts_fpv_eco1.toml --record``
and the same for ``sts_fpv_b0_eco1``, on 6 cores each).

Versions of the script
----------------------

The first version put an OR of the four overflow terms and an AND with the
lane's write and set registers ahead of each clip flip-flop, all at the
middle of their connections. The flow's estimate gave the clip paths
-1.22 ns at ss, and still -0.96 ns once each gate sat among its own
drivers and loads, with lane 0's OR 250 um from its AND gates::

    _29525_/X (sky130_fd_sc_hd__and2_4)            0.44   12.02 v
    eco1_lane0_over_or/X (sky130_fd_sc_hd__or4b_1) 1.90   13.92 v
    eco1_lane0_clip1/X (sky130_fd_sc_hd__and3_1)   0.74   14.66 v
                                                  -0.96   slack (VIOLATED)

The overflow terms are among the latest nets of the block (12.0 ns of the
14.3 ns budget), so the second version gathers each half's two terms in a
NOR gate beside the adders and ends in one AND-OR-INVERT gate ahead of
the flip-flop. Its write gates, placed beside the adders too, then loaded
lane 0's ``lane_set`` register with 190 um of wire, which slowed its
transition to 2.0 ns and broke the lane's own write data paths by 0.21 ns.

The third version placed every gate by anchors, but its new cells were of
the smallest drive, and with sign-off's parasitics the timing ECO stage
found 100 slew and 6 capacitance violations on the new nets and on release
nets with new loads. The stage then repaired them with delay cells, the
only buffers that the ECO variant allows. The fourth version takes every
new load of a release net through a buffer beside the net's driver, sizes
each new cell by its net's half perimeter and puts buffers in line on new
nets over 500 um. The stage then found no slew or capacitance violation.

The sign-off netlist reader refused a cell and a net of one name, which
the script had given each gate and its output. New nets now take a
suffix.

The first whole-layout trial of the ECO targets (``signoff run --only
logic,timing,layout,decks,goals``) passed every check but one goal: the
smaller outline's ECO rerouted 519 nets, against at most 400. Of these, 94
were new and 360 were release nets whose wires the router had moved
beside the new east-west wires in the middle band. Each lane's two events
had run on their own to the set control, up to 2.2 mm across the die.
Gathering each set's events from lane to lane brought it to 408, and
taking each clip gate's enable from the write enable of its bank (at the
D pins of the bank's mask registers, beside the adders) in place of the
lane's registers brought it to 360. The base went from 303 to 251.

Figures
-------

The version of the record runs added these cells (the sign-off frozen
check's figures; fill cells are not counted):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - smaller outline
     - goal
   * - cells added
     - 78
     - 79
     - at most 200
   * - of which by the timing ECO stage (hold, delay cells)
     - 1
     - 0
     -
   * - nets rerouted (new nets and moved release nets)
     - 251
     - 359
     - at most 400
   * - start cells moved, resized or removed
     - 0
     - 0
     - none moved

The ECO script itself runs in about 10 s, and the timing ECO stage after it
in 84 s (base) and 41 s (smaller outline). In the base, the stage found one
scan hop under the 0.1 ns hold margin at ff, padded it with one delay cell
and left the worst hold slack at +0.101 ns; in the smaller outline it found
nothing to fix::

    eco: before, endpoints under the margins and limit violations: setup_ss_func 0 setup_ss_shift 0
      hold_ff_func 1 hold_ff_shift 1 hold_ss_func 0 hold_ss_shift 0 slew 0 capacitance 0 fanout 0
    eco: pass 1: 0 cells resized, 1 added, 0 removed, 2 nets rerouted, 0 router violations, 0 antenna nets

Each new flip-flop hangs on the leaf of a register of its own unit: lane
0's on ``clknet_leaf_14_clock_node_0_out`` (from ``sum_i[0]``), the set
flags on ``clknet_leaf_62_clock_node_2_out`` (from the set control's
``state[0]``) in the base, and none on a clock gate's output or on a leaf
of the latest sinks. The chains grew to 1,575 to 1,579 flops, eight as
before.

Sign-off figures against release 1.0 (r25), from the record runs:

.. list-table::
   :header-rows: 1

   * - figure
     - base, r25
     - base ECO
     - smaller, r25
     - smaller ECO
   * - setup slack, func at ss
     - +0.600 ns
     - +0.600 ns
     - +0.516 ns
     - +0.515 ns
   * - hold slack at ff
     - +0.095 ns
     - +0.096 ns
     - +0.102 ns
     - +0.102 ns
   * - latest clock sink at ss (clock tree check)
     - 3.260 ns
     - 3.261 ns
     - 3.495 ns
     - 3.497 ns
   * - power, workload at tt
     - 119.4 mW
     - 119.4 mW
     - 121.2 mW
     - 121.3 mW

The smaller outline's latest sink moved 2 ps later, to 3.497 ns against
the 3.5 ns limit, since the new loads on the lanes' and the set control's
leaves sit on the same trunk; it was 5 ps inside the limit and is now 3 ps
inside.

Both record runs gave ``SIGNOFF PASS`` (31 checks passed, the three faults
caught, 14 figures written to ``runs/signoff.csv``). The project's routed
floorplan check then failed the base ECO: the script had put four of its
ten flops into chain 5 (1,579 flops against 1,575), beyond the check's
balance of two flops. The script now gives a chain two new flops at most.
The smaller outline's layout came out unchanged, and the base's has the
same cells and 241 nets rerouted, counted from the two DEFs as 78 new nets,
67 with new pins and 96 moved. Its sign-off figures are those of the release run
r27, which rebuilt and signed off both ECO layouts.

