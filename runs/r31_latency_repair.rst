r31: result latency behind another search
=========================================

Cause
-----

The specification holds the result of every accepted packet to 480
cycles after the beat of its last pulse while the result queue has room.
The search side takes one set at a time, and in release 1.2 one search
took 260 cycles at 96 taps (324 at 128): a floor pass of TAPS cycles, a
candidate scan of one stored tap a cycle and up to eight verifier steps
of four bank reads. A one-group packet (about 42 beats) that starts on
the beat after another packet's last pulse ends while that packet is
searched, waits for the rest of its search and then runs its own. With
THRESH 0, every ENV byte 0xff and uniform samples, its result came 530
cycles after its last pulse at 96 taps and 671 at 128, with the queue
empty.

The bench did not see it: it held a result to 480 cycles only when the
result met an idle port and a free search side, and bounded a waiting
result from the previous one instead. The README reported 310 cycles,
met.

Fix
---

The latency check now holds every normal result to 480 cycles from its
own last pulse beat, less the cycles in which two results wait in the
queue, and the new run ``backtoback:12`` sends the case with the longest
searches. On the release 1.2 RTL it failed::

    bench: test=backtoback    seed=12  FAIL   (96 taps)  latency 506
    bench: test=backtoback    seed=12  FAIL   (128 taps) latency 671

The search side then changed in three ways, none of which changes a
result (every bench run checks against the reference model):

- The floor pass reads, for each offset, only the subset pairs in which a
  subset received a group, so it takes Q cycles for each used pair. The
  subset floors are kept for each pair instead of in a ring that turned
  once a read, and a tap's coherent sum restarts on its first used pair.
- The stored magnitudes move two entries at a time (in the fill through
  one staging word for each quarter), and the candidate scan tests two
  taps a cycle and pushes the pair's candidate in front, so that the list
  still holds the eight earliest. At most one tap of a pair can qualify,
  since two neighbouring taps cannot both be local maxima, so the list's
  path for two candidates in one cycle is never taken. This was found on
  reading the diff after r32; the path stays in the released RTL as a few
  unused cells.
- The verifier reads only the used pairs of each candidate.

Figures from the simulator (the bench's ``backtoback`` run and a scratch
stimulus of the same case, THRESH 0, every ENV byte 0xff):

.. list-table::
   :header-rows: 1

   * - figure (cycles)
     - 96 taps, 1.2
     - 96 taps, 1.3
     - 128 taps, 1.2
     - 128 taps, 1.3
   * - search from hand-over to result, four pairs, eight rejected
     - 260
     - 208
     - 324
     - 256
   * - the same with one pair
     - 260
     - 112
     - 324
     - 136
   * - own latency of a packet with four pairs
     - 310
     - 258
     - 387
     - 319
   * - one-group packet behind it
     - 530
     - 330
     - 671
     - 415

At 104 and 120 taps the ``backtoback`` run passes with 351 and 394 cycles.
The bench passes at 96 and 128 taps. At 104 and 120 taps its ``normal``,
``registers`` (and at 104 ``fullscale``) runs fail on the last ENV
register's readback, on this RTL and on release 1.2's alike; that fault
is not in the search and is listed in the README.

Streams of six packets, each starting on the beat after the one before,
with every subset pair used and the longest searches, lose no packet from
6 groups at 96 taps and 7 at 128; the freed set comes back before the
start beat, outside the specification's 24-cycle window, from 7 groups
(41 cycles to spare) and 8 groups (23 cycles). The interface
specification states 7 and 8.

Synthesis and outline
---------------------

The netlist grows from 39,146 cells and 12,610 flip-flops (release 1.2's
RTL with the flag folded in) to 39,775 and 12,814. Synthesis first put a
four-way multiplexer ahead of the floor adder at -0.86 ns of ideal slack;
the pair floors are now fetched a stage earlier, -0.61 ns ideal, and the
layout estimate meets the clock.

In the release 1.2 outline the floorplan stopped::

    floorplan: expected routed utilization 48.1% against 47.1%
    Error: floorplan.tcl, 74 the netlist would route at 48.1%, more than one point from 47.1%: derive the outline again

By the plan's rule the netlist gives a base die of 2,556 x 1,278 um, and
the smaller outline keeps its 36-row band (2,556 x 1,180.08 um); both lie
within the specification's die areas. A development build on 7 threads
gave the same base DEF as one on 4 threads.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.2 (ECO layout)
     - base 1.3
     - smaller 1.2 (ECO layout)
     - smaller 1.3
   * - setup slack at ss after the timing ECO stage (flow's timer)
     - +0.731 ns
     - +0.322 ns
     - +0.332 ns
     - +0.482 ns
   * - hold slack at ff
     - +0.101 ns
     - +0.100 ns
     - +0.101 ns
     - +0.101 ns
   * - routed utilization
     - 40.9%
     - 40.0%
     - 47.6%
     - 47.6%
   * - latest sink at ss, skew at ss (clock tree check)
     - 2.840, 0.480 ns
     - 2.750, 0.342 ns
     - 2.941, 0.649 ns
     - 2.978, 0.544 ns
   * - clock power, power (sign-off, workload at tt)
     - 12.765, 115.35 mW
     - 12.675, 115.14 mW
     - 13.333, 117.40 mW
     - 13.112, 116.81 mW

Routed DEF checksums (7 threads): base ``8ad54c62c639db41bd51b8da9907926e``,
smaller outline ``41c96f0f67828facf3fb9e2f2d71c895``.

The sign-off command's coverage check gives 99.7% of lines and 98.5% of
branches, and its mutant check 28 of 30 (all logic) and 17 of 20 (control
logic), against bars of 85% and 70%. Two of the five survivors lie in the
changed search: bit 3 of the product index of ``path_search`` inverted in
its start branch, and the enable of ``combined_min`` in the floor pass
stuck at 1. Neither was analysed.

Release run
-----------

In a clean clone of commit c922fb0 beside the working tree, with an
empty home folder and ``build/`` a link to an empty folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r31 FLOW_THREADS=7

It took 3,605 s on 15 cores and ended with exit status 2. Both routed
DEFs have the checksums of the development build above. The verdicts::

    SIGNOFF FAIL sts_fpv_b0 (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, levels
    PASS  faults       19 of 19 items passed, 1955 s
    SIGNOFF PASS sts_fpv: 31 passed; not applicable: frozen, rebuilt, levels

The smaller outline failed on one item of its electrical check::

    slew/func/ss_100C_1v60: 5 pins over; worst clock_node_0/A 0.7624 ns (at most 0.75), clock_node_1/A 0.7613 ns (at most 0.75)

These are the inputs of the nodes at the far end of the west arm that is
farthest from the clock pin, one root driving six nodes over about
1,600 um. The timing ECO stage read them under the limit on the same
extraction, so it repaired nothing there. The base caught its 19 faults
(the review's 13, the two flag faults, the clip register on a gated leaf,
the two clone faults and ``l3_serial_search``), and every own check of the
run passed on both layouts: clock tree (base 8 passed; smaller 7 passed
and the listed skew open), routed floorplan and pin plans, the clone
merge faults, equivalence of both final netlists (7 s and 8 s), scan shift
(8 chains each) and four-state reset with their planted faults. Run r32
takes up the smaller outline's failure; excerpts are in
``signoff/r31_sts_fpv.txt`` and ``signoff/r31_sts_fpv_b0.txt``.

Not run
-------

The bench at 104 to 120 taps beyond the runs named above, netlist
simulation at 128 taps, and an analysis of the two surviving mutants in
the search.

