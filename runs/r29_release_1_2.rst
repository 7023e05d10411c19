r29: release 1.2 layouts and release run
=========================================

This record gives the release 1.2 layouts at commit 6b119f8 (both outlines
and both ECO layouts, built on 7 threads each), the project's clock tree
check on all four, sign-off runs of the checks that the tree moves, and
the clean-clone release run of the same commit. It follows r28, whose open
items it takes up.

Changes since r28
-----------------

Four trials were built from the same placed databases (the stages up to
detailed placement are release 1.1's), each with both ECO layouts:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - kept
   * - 26
     - leaves cut wherever their sinks span more than 250 um, whatever
       their count (clk and ``pclk``); the timing ECO stage repairs the
       test controls before it balances the tree; the flag ECO finds its
       terms by their synthesized drivers
     - the test enable repair now buffers the shared net (0.95 ns to
       0.71 ns at ss in a separate session of the smaller outline's
       database); but both flag ECOs stopped: the tree stage's repair had
       rebuilt the cone of lane 0's overflow term, so its driver was no
       longer in the database. Base ECO layout from this build (flag ECO
       by net name): clock power 13.057 mW (power check alone)
     - the cut and the repair order
   * - 27
     - the repairs at the tree and global route stages with neither pin
       swaps nor rebuilt cones (``-skip_pin_swap``); the flag ECO takes a
       renamed term at one of its synthesized loads
     - the smaller outline's ``sts_ready`` port path -0.34 ns at global
       route and -0.125 ns after the timing ECO stage; stopped there
     - the load fallback
   * - 28
     - pin swaps allowed again, no rebuilt cones (``-skip_remap``)
     - every term kept its net's name; sign-off's electrical check passes
       on all four layouts, its equivalence, frozen and slack checks too;
       its clock check fails only by 2 to 5 ps (clock pin slew at tt up to
       154.7 ps on 38 pins, and 152.2 ps on 23 pins in the smaller
       outline); latest sink 2.850 / 2.938 ns, skew 0.505 / 0.716 ns;
       clock power 13.136 / 13.738 mW
     - yes
   * - 29
     - the timing ECO stage reads the extraction again at each balance
       pass and then makes larger every leaf over 0.22 ns of slew at ss
       at its pins
     - the layouts of this record (figures below)
     - yes

In trial 26 the test enable repair's fix was seen first in a separate
session of r28's smaller outline database: repaired before the balancing,
the net went from 0.95 ns to 0.71 ns at ss; repaired after it, as in r28,
the timer read 0.12 ns on estimated wires and the repair left the net.

Results
-------

Figures of the layouts (sign-off runs of placement, routing, power,
slack, constraints, exceptions, size, clocks, electrical, goals, frozen
and equivalence on each of the four configurations; the clock tree check
with sign-off's parasitics and 5% OCV), against release 1.1 (run r27,
commit 4554848) and r28. ECO layouts unless a row says otherwise:

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - base r28
     - base r29
     - smaller 1.1
     - smaller r28
     - smaller r29
     - target
   * - latest clock sink at ss
     - 3.261 ns
     - 2.956 ns
     - 2.919 ns
     - 3.497 ns
     - 2.873 ns
     - 2.938 ns
     - at most 3.0 ns: met
   * - skew at ss
     - 0.831 ns
     - 0.629 ns
     - 0.571 ns
     - 0.992 ns
     - 0.502 ns
     - 0.715 ns
     - at most 0.5 ns: missed, listed
   * - insertion at tt, ff (latest)
     -
     - 1.657, 1.103 ns
     - 1.600, 1.046 ns
     -
     - 1.598, 1.054 ns
     - 1.641, 1.073 ns
     - at most 3.5 ns: met
   * - clock power (workload, tt)
     - 17.07 mW
     - 12.931 mW
     - 13.258 mW
     - 18.15 mW
     - 13.709 mW
     - 13.907 mW
     - 12.80 and 13.61 mW: missed, listed
   * - power (workload, tt)
     - 119.45 mW
     - 115.333 mW
     - 115.511 mW
     - 121.27 mW
     - 117.137 mW
     - 117.285 mW
     - at most release 1.1's: met
   * - setup slack, func at ss
     - +0.600 ns
     - +0.340 ns
     - +0.337 ns
     - +0.515 ns
     - +0.454 ns
     - +0.229 ns
     - at least 0: met
   * - hold slack at ff
     - +0.096 ns
     - +0.101 ns
     - +0.099 ns
     - +0.102 ns
     - +0.101 ns
     - +0.101 ns
     - at least 0: met
   * - clock pin slew at tt (sign-off)
     -
     - 304 ps, 124 pins over
     - 148.1 ps
     -
     - 221 ps, 65 pins over
     - 148.7 ps
     - at most 150 ps: met
   * - electrical (slew, load, fanout)
     - clean
     - clean
     - clean
     - clean
     - clean, 29 pins over without the flag
     - clean, with and without the flag
     - met
   * - flag ECO: cells added, nets rerouted, start cells moved
     -
     -
     - 77, 253, 0
     -
     -
     - 81, 358, 0
     - at most 200, 400, 0: met

The layouts without the flag give the same tree within 6 ps (base 2.914
and 0.567 ns, smaller outline 2.938 and 0.715 ns at ss), clock power
13.238 and 13.886 mW, power 115.44 and 117.21 mW, setup +0.334 and
+0.225 ns, and hold +0.098 and +0.100 ns. Sign-off's clock check and its
electrical check pass on all four layouts.

Insertion delay of the ECO layouts, earliest (early arrival), mean and
latest (late arrivals), from the clock tree check:

.. list-table::
   :header-rows: 1

   * - corner
     - base (ns)
     - smaller outline (ns)
   * - ss_100C_1v60
     - 2.124, 2.677, 2.919
     - 2.012, 2.742, 2.938
   * - tt_025C_1v80
     - 1.175, 1.468, 1.600
     - 1.121, 1.506, 1.641
   * - ff_n40C_1v95
     - 0.779, 0.963, 1.046
     - 0.737, 0.986, 1.073

The latest path at ss, stage by stage, against the plan's budget (section
Clock tree); the port stage is counted into the root's:

.. list-table::
   :header-rows: 1

   * - stage
     - budget
     - base
     - smaller outline
   * - port and root
     - 0.58 to 0.87 ns
     - 0.873 ns (``clock_root_east_2``)
     - 0.954 ns (``clock_root_west_3``)
   * - node
     - 0.45 to 0.75 ns
     - 0.817 ns (``clkbuf_8``)
     - 0.766 ns (``clkbuf_16``)
   * - gate clone, gate or branch buffer
     - 0.5 to 0.7 ns
     - 0.695 ns (branch buffer, ``clkbuf_4``)
     - 0.706 ns (``sdlclkp_2``)
   * - leaf and pin
     - 0.4 to 0.5 ns
     - 0.534 ns (``clkbuf_8``)
     - 0.513 ns (``clkbuf_8``)
   * - latest sink
     - 2.87 ns at the heaviest
     - 2.919 ns
     - 2.938 ns

Arrivals at the outputs of each level at ss (clock tree check's report):
roots 0.770 to 0.873 ns (base) and 0.773 to 0.954 ns (smaller), nodes
1.377 to 1.731 ns and 1.318 to 1.766 ns (0.35 and 0.45 ns apart), gates,
clones and branch buffers 1.926 to 2.389 ns and 1.859 to 2.426 ns.

Cells by level:

.. list-table::
   :header-rows: 1

   * - level
     - base
     - smaller outline
   * - roots (``clkbuf_16``)
     - 6
     - 8
   * - nodes
     - 24
     - 29
   * - gates, clones and branch buffers
     - 170
     - 184
   * - leaves
     - 761
     - 759
   * - all, by master
     - ``clkbuf_16`` 78, ``clkbuf_8`` 660, ``clkbuf_4`` 34, ``clkbuf_2``
       55, ``sdlclkp_1`` 34, ``sdlclkp_2`` 70, ``sdlclkp_4`` 30
     - ``clkbuf_16`` 94, ``clkbuf_8`` 650, ``clkbuf_4`` 38, ``clkbuf_2``
       51, ``clkbuf_1`` 3, ``sdlclkp_1`` 40, ``sdlclkp_2`` 71,
       ``sdlclkp_4`` 33

Clock power by level (sign-off's instance power, workload at tt), base
and smaller outline ECO layouts: leaves 8.977 and 9.131 mW (761 and 759
cells), branch buffers 1.445 and 1.470 mW (36 and 40), gates and clones
0.970 and 1.024 mW (134 and 144), nodes 1.117 and 1.304 mW (24 and 29),
roots 0.610 and 0.775 mW (6 and 8), ``pclk`` tree 0.139 and 0.202 mW (10
and 17 cells); 13.258 and 13.907 mW in all. Against r28 the leaves cost
0.2 mW less in the base (shorter leaf wires), but the branch buffers
0.4 mW more (more leaves on each) and the sized-up leaves about 0.1 mW.

The repairs added 991 hold cells in the base's ECO layout and 959 in the
smaller outline's (1,146 and 856 in r28).

Release run
-----------

In a clean clone of commit 3e0008b (the flow of this record; the commits
after 096e9d2 change no layout), with an empty home folder and
``build/`` inside the clone, one command rebuilt all four layouts and
signed off all four configurations with the release bars::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r29 FLOW_THREADS=7

It took 6,949 s (116 minutes) on 15 cores. Its routed DEFs have the
checksums of the development build of the same flow: base
``2992eb2040cbfe6ff202351437d9066a``, smaller outline
``59b72417967d213789f2ac1610d6187e``, base ECO
``4103963ce90383d2ab65af9b9f0516fe``, smaller outline ECO
``6dcf7299468bf709bd92a90d5c911a77``. The verdicts::

    SIGNOFF PASS sts_fpv_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS sts_fpv: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF FAIL sts_fpv_b0_eco1 (not signed off): 30 passed; failed: goals; not applicable: lock, rebuilt, levels
    SIGNOFF FAIL sts_fpv_eco1 (not signed off): 30 passed; failed: goals; not applicable: lock, rebuilt, levels
    write_manifest: sign-off of sts_fpv_eco1: FAIL
    write_manifest: sign-off of sts_fpv_b0_eco1: FAIL
    release run: exit 2 in 6949 s

The only failing item of the ECO configurations is the clock power goal
(13.258 mW against 12.80 mW and 13.907 mW against 13.61 mW), which is on
the open list. The base's run caught its 13 review faults, and each ECO
run its five: the three of the flag, and both clone faults (the swapped
enable by sign-off's equivalence, 48 of 12,610 registers' next states
different; the tied test enable by the project's scan shift check, which
printed ``check_scan_shift: FAIL chain``). The record check compared 16 of
16 figures with those recorded from this record's layouts. The lock check
was not applicable: the clone had no copy of the specification beside it
(``signoff lock`` passes in the working tree). Excerpts are in
``runs/signoff/r29_*.txt``.

The run's own checks stopped at the first equivalence of a final netlist
(the base without the flag): the checker pairs registers by name, found no
partner for the gate clones' latches, and gave no answer after 540 s, so
the later own checks of that run, those of the ECO layouts among them,
did not run. The clones are now merged into their gates in the checker's
copy, and the merge refuses a clone whose enable or test enable does not
come from its gate's (``scripts/merge_gate_clones.py``, commits 19d14b7 and db850fb;
``make check-gate-clone-merge-faults`` plants both clone faults and sees
the merge refuse each). A later commit holds each clone's clock to its
gate's clock as well (a clone moved by hand onto the ``pclk`` tree was
refused; the final netlists of the base and of the smaller outline's ECO
layout still merge); the own checks below ran before it. ``make signoff-own-all`` on the same layouts (the
development build, same checksums) then passed every own check in 539 s:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - smaller
     - base ECO
     - smaller ECO
   * - clock tree (structure, latest sink, skew open)
     - 7 passed, 1 open
     - 7 passed, 1 open
     - 7 passed, 1 open
     - 7 passed, 1 open
   * - routed floorplan and pin plans
     - 87 of 87
     - 98 of 98
     - 87 of 87
     - 98 of 98
   * - equivalence (final netlist with RTL, ECO netlist with patched RTL)
     - passed
     - passed
     - passed
     - passed
   * - scan shift
     - 8 of 8
     - 8 of 8
     - 8 of 8
     - 8 of 8
   * - four-state reset
     - passed
     - passed
     - passed
     - passed

Its fault checks (planted clock tree faults, pin plan faults, a shortened
scan chain, a tied reset) all failed as they should, and the hand-off
views of all four layouts were written. No single clean-clone run has yet
passed every own check and every sign-off check of release 1.2.

Open
----

- Clock power goals of both ECO configurations (see the open list):
  best routed figures that pass sign-off's clock slew are r28's 12.931 and
  13.709 mW, whose layouts failed that check; r29's 13.258 and 13.907 mW
  pass it.
- Skew at ss 0.571 and 0.715 ns against 0.5 ns (project rows on the open
  list). The smaller outline's earliest sink is a bank clock pin on a leaf
  of its own; keeping such pins on their neighbours' leaves joined them to
  flip-flops far away, which gave the slew misses of r28.
- Next: bank clock pins on a later branch point rather than a lone leaf;
  nodes of an arm matched in wire; a lighter leaf level (fewer, larger
  leaves where sinks are dense) for the clock power.
