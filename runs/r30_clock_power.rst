r30: clock power of release 1.2 and release run
================================================

This record takes up the open items of r29: both ECO configurations
missed their clock power goals (13.258 and 13.907 mW against 12.80 and
13.61 mW) and the skew at ss was 0.571 and 0.715 ns against 0.5 ns. It
gives the trials, the layouts of commit 52e865e (both outlines and both
ECO layouts, built on 7 threads each), the project's clock tree check on
all four, sign-off runs of the checks that the tree moves, and the
clean-clone release run.

How the trials were judged
--------------------------

Each tree-stage trial was built from release 1.1's placed database (the
stages up to detailed placement are unchanged: the base's detailed
placement database has the same checksum as before) in a scratch folder,
and its clock power was estimated on the placement wires with the tree
stage's own timer: the workload's transition density of every clock gate's
output (from r29's sign-off activity; a clone takes its gate's), the clock
itself on every ungated branch, and the typical Liberty. On r29's routed
base layout with sign-off's extraction the same estimate read 13.342 mW,
against sign-off's 13.238 mW; on placement wires it reads higher, so only
differences between trials at the tree stage are compared. These
estimates are the project's own and stand only for choosing a trial;
every figure under Results is sign-off's.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree stage estimate (base)
     - kept
   * - r29
     - as released in r29
     - 13.529 mW (leaves 9.273, branch buffers 1.383)
     - reference
   * - 30
     - leaves filled per cluster: a cluster whose slowest sink pin was over
       0.205 ns at ss was given one leaf more, from 22 sinks a leaf
     - 838 leaves against 761; stopped there, more leaves than before
     - no
   * - 31
     - leaves of 24 sinks, each one over 0.21 ns split in two, then every
       leaf made smaller where its sinks stayed within 0.205 ns
     - 13.730 mW: 983 leaves, 457 of them ``clkbuf_8`` of 12 sinks, the
       leaves' internal power unchanged, the clusters' wire up
     - no
   * - 31b
     - as 31, with the halves one size smaller, down to ``clkbuf_2``
     - 13.707 mW: 1,424 leaves, leaves 8.922 mW but gates and branch
       buffers 0.36 mW more
     - no
   * - A
     - a bank's ``clk0`` pin, on the edge that faces the band, joins the
       band's clusters instead of the outer strip's
     - 13.392 mW (branch buffers 1.135 mW)
     - yes
   * - C, D
     - A with clusters of 130 sinks behind a clone (C) and of 220 behind a
       branch buffer (D)
     - 13.407 and 13.398 mW: the latest-cluster split made up the clones
     - no
   * - 32
     - A, and from the tree stage on, nets that drive clock cells may use
       every signal layer (met1 to met4) rather than met3 and met4
     - 13.349 mW (the layer change shows only in routes: on the base's
       global routes the gates', clones' and branch buffers' nets held
       1.1 pF less wire)
     - yes
   * - K
     - 32, with each leaf group refined toward its centre: sinks move to
       the nearest group centre, most gain first, no group growing by more
       than a tenth, five passes
     - 13.133 mW (leaves 9.120 mW)
     - yes
   * - 33
     - K, and the flag ECO keeps its flip-flops off leaves whose slowest
       sink is over 0.18 ns at ss on the start's extraction
     - as K
     - yes: the layouts of this record

Trial 32 was routed and measured: clock power 12.959 mW (base ECO) and
13.804 mW (smaller ECO); but sign-off's clock check failed on the base ECO
layout, 59 clock pins up to 155.6 ps at tt against 150 ps, on three leaves
of 19 and 20 sinks to which the flag ECO had added flip-flops: their
slowest pins read up to 0.25 ns at ss (their slews before the ECO were not
taken). Trial 33 keeps the flag's flip-flops off leaves over 0.18 ns.

The extraction of r29's routed base layout gives 0.133 fF/um on met1,
0.129 on met2, 0.166 on met3 and 0.175 on met4 for the tree's nets (a fit
over its 1,000 nets), which is why the lower layers were opened to the
clock nets. The router weighs resistance when it picks layers, and the
long arms stayed on met3 and met4.

Results
-------

Figures of the ECO layouts of trial 33 (sign-off's runs of power and
clocks, and of placement, routing, power, slack, exceptions and size with
``--record``; the clock tree check with sign-off's parasitics and 5% OCV),
against release 1.1 (run r27, commit 4554848) and r29; the flag ECO's
counts and every sign-off figure of r30 repeat in its release run:

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - base r29
     - base r30
     - smaller 1.1
     - smaller r29
     - smaller r30
     - target
   * - latest clock sink at ss
     - 3.261 ns
     - 2.919 ns
     - 2.840 ns
     - 3.497 ns
     - 2.938 ns
     - 2.941 ns
     - at most 3.0 ns: met
   * - skew at ss
     - 0.831 ns
     - 0.571 ns
     - 0.480 ns
     - 0.992 ns
     - 0.715 ns
     - 0.649 ns
     - at most 0.5 ns: met in the base, missed in the smaller outline
       (listed)
   * - insertion at tt, ff (latest)
     -
     - 1.600, 1.046 ns
     - 1.572, 1.040 ns
     -
     - 1.641, 1.073 ns
     - 1.606, 1.058 ns
     - at most 3.5 ns: met
   * - clock power (workload, tt)
     - 17.07 mW
     - 13.258 mW
     - 12.765 mW
     - 18.15 mW
     - 13.907 mW
     - 13.333 mW
     - 12.80 and 13.61 mW: met
   * - power (workload, tt)
     - 119.45 mW
     - 115.511 mW
     - 115.353 mW
     - 121.27 mW
     - 117.285 mW
     - 117.400 mW
     - at most release 1.1's: met
   * - setup slack, func at ss
     - +0.600 ns
     - +0.337 ns
     - +0.731 ns
     - +0.515 ns
     - +0.229 ns
     - +0.332 ns
     - at least 0: met
   * - hold slack at ff
     - +0.096 ns
     - +0.099 ns
     - +0.101 ns
     - +0.102 ns
     - +0.101 ns
     - +0.101 ns
     - at least 0: met
   * - clock pin slew at tt (sign-off)
     -
     - 148.1 ps
     - 146.1 ps
     -
     - 148.7 ps
     - 142.2 ps
     - at most 150 ps: met
   * - flag ECO: cells added, nets rerouted, start cells moved
     -
     - 77, 253, 0
     - 79, 260, 0
     -
     - 81, 358, 0
     - 79, 376, 0
     - at most 200, 400, 0: met

The base's clock power is 25.2% below release 1.1's and the smaller
outline's 26.5%. The margins are small: 0.035 mW in the base and 0.28 mW
in the smaller outline.

Insertion delay of the ECO layouts, earliest (early arrival), mean and
latest (late arrivals), from the clock tree check:

.. list-table::
   :header-rows: 1

   * - corner
     - base (ns)
     - smaller outline (ns)
   * - ss_100C_1v60
     - 2.135, 2.668, 2.840
     - 2.073, 2.729, 2.941
   * - tt_025C_1v80
     - 1.186, 1.468, 1.572
     - 1.151, 1.500, 1.606
   * - ff_n40C_1v95
     - 0.780, 0.965, 1.040
     - 0.758, 0.983, 1.058

The bank clock pins now arrive from 2.295 ns (base) and 2.103 ns (smaller)
at ss, against 2.22 ns for the earliest of them in r29's smaller outline.
The layouts without the flag give the same tree within 10 ps: base 2.830
and 0.470 ns, smaller outline 2.941 and 0.649 ns at ss.

Cells of the ECO layouts' trees, by level (roots, nodes, gates with their
clones and branch buffers, leaves): base 6, 24, 186, 754; smaller outline
8, 29, 185, 736. By master, base: ``clkbuf_16`` 66, ``clkbuf_8`` 633,
``clkbuf_4`` 84, ``clkbuf_2`` 48, ``sdlclkp_1`` 42, ``sdlclkp_2`` 70,
``sdlclkp_4`` 37; smaller outline: ``clkbuf_16`` 81, ``clkbuf_8`` 641,
``clkbuf_4`` 67, ``clkbuf_2`` 37, ``clkbuf_1`` 3, ``sdlclkp_1`` 44,
``sdlclkp_2`` 73, ``sdlclkp_4`` 29 (with the ``pclk`` tree).

The repairs added 1,154 hold cells in the base's ECO layout and 1,418 in
the smaller outline's (991 and 959 in r29): the cluster drivers' nets on
the lower layers are slower, and the timing ECO stage's balance moved more
branches.

Routed DEF checksums (7 threads): base ``c6dc5a6909d9cca5534ee8b5f80f7796``,
smaller outline ``6f02a45e78ef96664af0c1e76162fd90``, base ECO
``ee47b3b40a08617d96315cfd8fbd02ed``, smaller outline ECO
``412b0dc8787da8516e38c46805b54373``.

Release run
-----------

In a clean clone of commit 28798b2 (the flow of this record with its
recorded figures; the commits after 52e865e change no layout), beside the
working tree so that the lock check compares the specification's copy,
with an empty home folder and ``build/`` inside the clone, one command
rebuilt all four layouts and signed off all four configurations with the
release bars::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r30 FLOW_THREADS=7

It took 7,517 s (125 minutes) on 15 cores and ended with exit status 2.
Its routed DEFs have the checksums of the development build above. The
verdicts::

    SIGNOFF PASS sts_fpv_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL sts_fpv (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sts_fpv_b0_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS sts_fpv_eco1: 32 passed; not applicable: rebuilt, levels
    write_manifest: sign-off of sts_fpv_eco1: PASS
    write_manifest: sign-off of sts_fpv_b0_eco1: PASS
    release run: exit 2 in 7517 s

Both ECO configurations, the release 1.2 layouts, passed every check with
the release bars, their clock power goals and all five ECO faults
included (the swapped clone enable by sign-off's equivalence, 48 of
12,610 registers' next states different; the tied clone test enable by
the project's scan shift check); the lock check passed on all four, and
the record check compared 16 of 16 figures on each. The base without the
flag failed on one item alone: its routing check's rule check stopped
with ``openroad exited with -9`` in one tile, and the kernel's log shows
that the machine's memory limit killed that process (8 GB) while the four
sign-off runs (about 5.5 GB each) and the own checks ran side by side in
47 GB. Its 30 other checks passed, its 13 review faults caught among
them. ``make signoff`` now runs at most two sign-off runs beside the own
checks (``SIGNOFF_PARALLEL``, commit after this record's release commit).

The base's sign-off was then run again alone, in the same clone on the
same layouts, with ``make signoff-run-base SIGNOFF_ARGS=--release``
(4,148 s)::

    SIGNOFF PASS sts_fpv: 31 passed; not applicable: frozen, rebuilt, levels

with its routing check 6 of 6 and its 13 review faults caught. So each of
the four configurations has passed with the release bars on the release
run's layouts, but no single ``make signoff`` has yet given all four.

The run's own checks all passed: the clock tree check on all four
layouts (base and base ECO 8 passed; the smaller outline's two 7 passed
and its skew open), the routed floorplan and pin plans (87 of 87 and 98
of 98 on each), equivalence of the four final netlists with the RTL and
the patched RTL (113 and 110 gate clones merged into their gates for the
checker), scan shift (8 of 8 chains on each) and the four-state reset;
the planted clock tree, pin plan, scan and reset faults all failed as
they should, and the clone merge refused both clone faults. The hand-off
of both ECO layouts was packed with manifests that name the PASS
verdicts. Excerpts are in ``runs/signoff/r30_*.txt``
(``r30_sts_fpv_first.txt`` for the base's failed run).

A development build of all four layouts at commit 5025d18 (the commits
after 28798b2 change comments, records and the sign-off step's
parallelism) gave the same four DEF checksums. CI (``.ci/run`` on a clean
clone of 5025d18) passed in 620 s.

Open
----

- Skew at ss in the smaller outline, 0.649 ns against 0.5 ns, on both of
  its layouts (open list): its eight arms leave the nodes' outputs about
  0.48 ns apart at the tree stage.
- The clock power margins are small (0.035 mW in the base): a later change
  to the tree or to the flag ECO's leaves can cost the goal.
- The base's release-run sign-off lost a tile to the memory limit; its
  pass comes from a rerun in the same clone (above).
- The leaf refinement moves sinks after the 250 um span cut and does not
  hold groups to that span: on the ECO layouts one leaf of the base spans
  260 um (7 flip-flops) and three of the smaller outline 252 to 299 um
  (counted over flip-flop placements after this record). Sign-off's clock
  pin slew still passes (146.1 and 142.2 ps against 150 ps), but the cut's
  rule no longer holds for every leaf; a refinement that keeps each group
  within the span is the fix, for a later release run.
