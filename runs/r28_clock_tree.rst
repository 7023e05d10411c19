r28: clock tree of release 1.2
==============================

Release 1.2 rebuilds the clock tree of both outlines from the same placed
databases (the stages up to detailed placement are release 1.1's) and
carries the release 1.1 flag ECO onto the new databases. This record gives
the tree at commit a4289ad, as ``make eco1-layout VARIANT=base`` and
``VARIANT=b0`` built it on 7 threads each, the project's clock tree check
on all four layouts, and sign-off runs of the checks that the tree moves,
each with ``--record``::

    signoff run signoff/NAME.toml --record -j 3 \
      --only placement,routing,power,slack,constrained,exceptions,sdc,size,clocks,electrical

The release is **not signed off**: sign-off's clock check fails on all
four layouts and its electrical check on the smaller outline's layout
without the flag, and the clock power goals are missed (see below and the
open list, ``signoff/pending``). No whole sign-off run, no release run and
no hand-off were made; the fault check (with the two new clone faults),
DRC, LVS, antennas, equivalence, scan shift and the gate simulation were
not run on these layouts.

Results
-------

Figures of the ECO layouts (sign-off's ``--only`` runs above, and the
clock tree check with sign-off's parasitics and 5% OCV), against release
1.1 (run r27, commit 4554848):

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - base 1.2
     - smaller 1.1
     - smaller 1.2
     - target
   * - latest clock sink at ss
     - 3.261 ns
     - 2.956 ns
     - 3.497 ns
     - 2.873 ns
     - at most 3.0 ns: met
   * - skew at ss
     - 0.831 ns
     - 0.629 ns
     - 0.992 ns
     - 0.502 ns
     - at most 0.5 ns: missed, listed
   * - insertion at tt, ff (latest)
     -
     - 1.657, 1.103 ns
     -
     - 1.598, 1.054 ns
     - at most 3.5 ns: met
   * - clock power (workload, tt)
     - 17.07 mW
     - 12.931 mW
     - 18.15 mW
     - 13.709 mW
     - 12.80 and 13.61 mW: missed, listed
   * - power (workload, tt)
     - 119.45 mW
     - 115.333 mW
     - 121.27 mW
     - 117.137 mW
     - at most release 1.1's: met
   * - setup slack, func at ss
     - +0.600 ns
     - +0.340 ns
     - +0.515 ns
     - +0.454 ns
     - at least 0
   * - hold slack at ff
     - +0.096 ns
     - +0.101 ns
     - +0.102 ns
     - +0.101 ns
     - at least 0
   * - clock pin slew at tt (sign-off)
     -
     - 304 ps, 124 pins over
     -
     - 221 ps, 65 pins over
     - at most 150 ps: failed, listed

The release 1.1 clock power figures are the ones that the goals are set
from (a quarter below them). The layouts without the flag give the same
tree figures within 5 ps (base 2.951 ns and 0.624 ns, smaller 2.873 ns
and 0.503 ns at ss), clock power 12.902 and 13.686 mW, setup +0.338 and
+0.458 ns and hold +0.101 and +0.091 ns.

Insertion delay of the ECO layouts, earliest (early arrival), mean and
latest (late arrivals), from the clock tree check:

.. list-table::
   :header-rows: 1

   * - corner
     - base (ns)
     - smaller outline (ns)
   * - ss_100C_1v60
     - 2.105, 2.726, 2.956
     - 2.145, 2.714, 2.873
   * - tt_025C_1v80
     - 1.166, 1.491, 1.657
     - 1.182, 1.491, 1.598
   * - ff_n40C_1v95
     - 0.774, 0.976, 1.103
     - 0.778, 0.976, 1.054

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
     - 0.896 ns (``clock_root_west_2``)
   * - node
     - 0.45 to 0.75 ns
     - 0.786 ns (``clkbuf_8``)
     - 0.750 ns (``clkbuf_16``)
   * - gate clone or gate
     - 0.5 to 0.7 ns
     - 0.777 ns (``sdlclkp_4``)
     - 0.718 ns (``sdlclkp_4``)
   * - leaf and pin
     - 0.4 to 0.5 ns
     - 0.520 ns (``clkbuf_16``)
     - 0.508 ns (``clkbuf_8``)
   * - latest sink
     - 2.87 ns at the heaviest
     - 2.956 ns
     - 2.873 ns

Every stage of the base's latest path is at or just over the top of its
budget; OCV's 5% is in each figure. The roots' outputs arrive at 0.770 to
0.873 ns in the base and 0.825 to 0.979 ns in the smaller outline, and the
nodes' outputs at 1.376 to 1.715 ns and 1.369 to 1.769 ns: 0.34 and
0.40 ns apart, where the review's case L2-2 asked for a few tens of ps. A
root drives one arm of up to 2,000 um, and the arms' lengths differ by a
factor of eight, so one driving stage per arm cannot match them; that
spread is most of the skew.

Cells by level (clock tree check's report):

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
     - 159: 36 gates, 91 clones, 32 branch buffers
     - 184: 36 gates, 108 clones, 40 branch buffers
   * - leaves
     - 717 (44 ``clkbuf_16``)
     - 718 (46 ``clkbuf_16``)
   * - ``pclk``
     - 1 root, 6 leaves
     - 1 root, 8 leaves

The tree holds only clock buffers and gates (the check's structural
item passes on all four layouts). The repairs added 1,146 hold cells in the
base's ECO layout and 856 in the smaller outline's. The base's clock
power splits into 9.2 mW of leaves, 1.0 mW of nodes, 1.9 mW of gates,
clones and branch buffers, 0.6 mW of roots and 0.1 mW of the ``pclk``
tree (sign-off's instance power of trial 19).

What sign-off found
-------------------

- clocks: clock pin slew at tt up to 304 ps (base) and 221 ps (smaller),
  against 150 ps, on 124 and 65 pins. The slowest are leaves of 8 to 11
  sinks spread far apart: the leaf cut at 250 um of span only splits a
  group of 12 sinks or more, and the leaves' groups join a bank's clock
  pins to strip flip-flops up to 700 um away, or a strip's sinks (merged
  into a larger domain) to the band's, so a ``clkbuf_16`` leaf gives
  0.30 ns at tt; in the smaller outline the ``pclk`` leaves and such
  leaves reach 0.20 to 0.22 ns. The tree stage sizes leaves from
  placement wires (0.22 ns at ss, about 0.14 ns at tt), and no step after
  routing sizes or splits a leaf that routing made too slow.
- electrical (smaller outline without the flag): 29 test enable pins of
  the gate clones at 0.92 ns of slew at ss, against 0.75 ns. The clones
  share their gate's test enable, whose case analysis hides the net from
  the repairs. The timing ECO stage lifts it for one repair, which found
  nothing to repair in the stage, though the same repair in a separate
  session of the finished database buffered the net to 0.66 ns; the
  difference is not understood yet. The ECO layout's own timing ECO stage
  passed this check.
- goals: clock power over both goals.

Trials
------

Each trial below was built from the same placed databases (the stages up
to detailed placement are those of release 1.1), judged first by the
clock tree stage's estimate and, where routed, by the clock tree check on
the ECO layouts with sign-off's parasitics. Figures are latest sink and
skew at ss.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - kept
   * - 1
     - first build: roots, nodes, gate clones of 64 sinks, branch buffers,
       leaves, no balancing
     - estimate 1.95 to 3.20 ns
     - the structure
   * - 2
     - clusters and zones cut at 250 um, greedy balancing of every level
     - the balance overshot: latest 2.68 ns rose to 2.92 ns
     - no
   * - 3
     - balancing that keeps a step only while its branch stays ahead of
       the latest sink
     - estimate 2.08 to 2.94 ns
     - yes
   * - 4
     - small gate and region domains merged into the nearest larger one,
       five arms, clones of 100 sinks; roots left to the legalizer, which
       spread them along the crowded edge (0.23 ns on the port stage)
     - roots then held in the rows above the pin
     - yes
   * - 5
     - free sinks in clusters of 160 behind a branch buffer
     - routed base 2.966 ns, skew 0.591 ns
     - yes
   * - 6
     - balancing again after routing, in the timing ECO stage
     - early branches 0.1 to 0.2 ns later
     - yes
   * - 7
     - tighter trunk slew bound (0.35 ns) at the tree stage
     - base 3.018 / 0.563 ns, smaller outline 3.019 / 0.561 ns, and a slew
       of 0.79 ns at the far east root
     - the bound; the east end then got arms of three nodes
   * - 8
     - balancing of roots and leaves only
     - 3.086 / 0.571 ns and 3.128 / 0.721 ns
     - no
   * - 9
     - leaves of 18 sinks, balance judged at the sinks rather than at the
       cluster drivers
     - base 2.890 / 0.607 ns, smaller 2.965 / 0.702 ns
     - yes
   * - 10
     - early clusters moved to later nodes
     - overshoot, as in trial 2
     - no
   * - 11
     - splitting the latest clusters at the tree stage
     - base 2.913 / 0.636 ns, smaller 2.876 / 0.585 ns, but node input
       slews of 0.77 to 0.80 ns on the smaller outline's far east arm
     - the split; the node placement next
   * - 12
     - nodes dealt to arms round-robin instead of by distance
     - 3.036 / 0.579 ns and 3.067 / 0.512 ns
     - no
   * - 13
     - 10 to 12 roots
     - the port stage slowed: estimate 2.78 and 2.98 ns
     - no
   * - 14
     - nodes held within the band's rows
     - base 2.889 / 0.569 ns, smaller 2.952 / 0.632 ns; clock power
       13.00 and 13.67 mW against goals of 12.80 and 13.61 mW
     - yes
   * - 15
     - leaves cut again where their sinks span more than 150 um
     - 772 and 786 leaves for 697; estimate of the base 0.05 ns later
     - no
   * - 16
     - double spacing on the nodes' and cluster drivers' nets too
     - clock power 12.95 and 13.67 mW (0.05 and 0.00 mW saved); base
       3.040 / 0.729 ns; the smaller outline's ``sts_ready`` port path
       -0.061 ns after the timing ECO
     - no
   * - 17
     - ``pclk`` by the tree builder with sink clustering (24 sinks,
       150 um)
     - 10 buffers in the base but 27 in the smaller outline, for 17
     - no
   * - 18
     - ``pclk`` by the project's script: one root at the pin, five leaves;
       latest branch made faster after routing; the launch of failing port
       paths made faster in the timing ECO stage
     - base: three slew violations (0.82 ns) at the far east arm's nodes;
       smaller outline: ``sts_ready`` at -0.41 ns before the timing ECO and
       -0.30 ns after it, where hold repair then slowed the shared data
       path
     - the latest-branch step
   * - 19
     - ``pclk`` root at its leaves' centre, out of the rows of the clk
       roots; a cluster that launches a close output port path held to
       0.3 ns before the mean arrival in balancing (held to the mean alone,
       the smaller outline's ``sts_ready`` was still -0.22 ns at global
       routing)
     - base 2.896 / 0.584 ns, smaller 2.932 / 0.596 ns; clock power
       12.862 and 13.493 mW (the base 0.062 mW over its goal)
     - yes
   * - 20
     - leaves of 20 sinks
     - 613 leaves, but 185 of them too weak at ``clkbuf_8`` (57 at 18
       sinks); stopped at the tree stage
     - no
   * - 21
     - leaves too weak for their sinks split in two instead of made larger
     - base: the far east arm routed over 2,517 um for 2,041 um of
       distance, with 0.80 ns of slew at its two nodes
     - no
   * - 22
     - 21, and the east end's nodes no higher than the band's middle
     - base 3.001 / 0.653 ns, smaller 2.872 / 0.537 ns; clock power
       12.954 and 13.638 mW
     - no
   * - 23
     - 19, with the latest-branch step taking the next latest cluster
       after each step
     - as 19 (base 2.896 / 0.584 ns, smaller 2.932 / 0.596 ns, clock
       power 12.862 mW); but sign-off's clock check found 144 clock pins
       over 150 ps at tt, on eight strip leaves whose sinks span up to
       620 um (0.37 ns even at ``clkbuf_16``), and its electrical check 12
       pins over 0.75 ns at ss on the test enable nets that the gate
       clones share (0.80 ns)
     - no
   * - 24
     - 23, with leaves cut again where their sinks span more than 250 um,
       and the test controls' slew repaired in the timing ECO stage with
       their case analysis lifted, as the tree stage does
     - the layouts of this record (figures above)
     - yes
   * - 25
     - 24, with a leaf cut whatever its count when its sinks span more
       than 250 um (after this record's commit)
     - 761 and 759 leaves, ``pclk`` on 9 and 16 leaves; tree stage
       estimate 2.62 and 2.69 ns; timing ECO stage setup +0.520 and
       +0.225 ns with no slew miss; the base's flag ECO passed
       (+0.526 ns), but the smaller outline's stopped: its overflow term
       ``_02026_``, tapped by name, is no longer a net after the repairs
       of this build. Not measured further and not committed
     - no

Routed layouts
--------------

Checksums of the final DEFs of this record (commit a4289ad, 7 threads):
base ``65bd15e410a6096353fe366f7d36a9a0``, smaller outline
``2f5bfef85990697aef1a644df05765bb``, base ECO
``1381641a95b50bb3ca38a9930d0128b3``, smaller outline ECO
``e3743a4fc49dfe7793ae773d40490c14``. The layouts without the flag had
the same checksums before the last change to the timing ECO stage (slew
repair with buffers in the ECO layouts), which they do not use. A second
build of both outlines on 7 threads, with the flow of a4289ad (the later
commits change no flow behaviour), gave the base's ECO layout the same
checksum, and left the smaller outline's ECO timing database unchanged,
so that its finish stage was not redone. The pictures
``doc/images/layout-r12-base.png`` and ``layout-r12-b0.png`` (``make
layout-images-r12``) and ``clock-tree-base.png`` and ``clock-tree-b0.png``
(``make clock-tree-images``) are of these ECO layouts, and
``runs/signoff/r28_*.txt`` are excerpts of the four partial sign-off
runs.

Next
----

- Cut every leaf group whose sinks spread beyond the span, whatever its
  count (trial 25); keep a strip's sinks out of the band's clusters; then
  size or split leaves after routing by their extracted slew, ``pclk``'s
  too.
- Find the flag ECO's tapped terms by the cells and pins that drive them
  rather than by net name, since the repairs after a rebuilt tree may
  rename a net (trial 25).
- Find why the timing ECO stage's repair of the test controls saw no
  violation, or buffer the shared test enable at the tree stage with a
  margin.
- Shorten the arms' spread (a second stage only where an arm is long, or
  roots nearer the far zones) for the skew and the clock power.
