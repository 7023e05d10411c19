r25: release 1.0
================

Release 1.0 is commit 7538df2, which adds the design review's faults and
the sharper bench runs that catch them to the flow of r24. In a clean clone
of that commit, with an empty home folder and ``build/`` a link to an empty
folder, one command rebuilt and signed off both outlines::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r25

It took 3,605 s (60 minutes) on 15 cores: synthesis, both layouts side by
side, then the project's own checks beside the two sign-off runs on 6
cores each, then the hand-off. The base's run, which alone holds the
faults, ended last. Its log ends::

    PASS  faults       13 of 13 items passed, 1015 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sts_fpv: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS sts_fpv_b0: 31 passed; not applicable: rebuilt, levels, faults
    write_manifest: sign-off of sts_fpv: PASS
    write_manifest: layout/sts_fpv.gds is the layout that sign-off read

Both verdicts carry the release bars, with no pending row. The routed DEF
of each outline has the same checksum as in r24, and every recorded
figure equals r24's, so the record check compared 16 of 16. The own checks
all passed with the figures of r24: clock tree (3.260 ns and 3.495 ns at
ss), routed floorplan and pin plans (87 and 98 items), the planted clock
tree, pin plan, scan and reset faults found, equivalence of both final
netlists (25 s and 27 s), scan shift through eight chains and the
four-state reset check. Both manifests name commit 7538df2, the release
verdict and run r25.

The faults check planted the 13 review faults in copies of the project
and each failed its bench run (the excerpt lists the message of each). A
clean clone of the same commit passed ``make check`` in 647 s beside this
run.

Faults before the release
-------------------------

The design review's 13 faults were first planted against the bench of
r24 (``signoff run --only faults`` on 4 cores). Six of them passed it, so
the bench had missed their cases: DR-5 (the verifier on one port, whose
results stay right but come late), DR-7, DR-8, R2-1, R2-4 and R2-5. The
``resets`` run gained a group cut by a core reset and finished after the
next start, a start while the queue still holds a cut packet, and short
core resets during a write. ``registers`` gained eight 2 ns core resets
just after a ``pclk`` edge, ``search`` holds the all-rejected case to the
plan's cycle budget scaled to the tap count (328 cycles at 96 taps, where
the RTL takes 310 and the fault 342), and ``readback`` reads SET0 while a
new packet fills set 0. With these the faults run caught all 13 in 19
minutes, the ten bench runs still pass on the RTL, and the mutant check
kept its score and its five survivors. Two further variants passed the
sharper bench and have no entry, since no zero-delay run can show them
(see the design review).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - smaller outline
   * - setup slack, func at ss
     - +0.600 ns
     - +0.516 ns
   * - hold slack at ff
     - +0.095 ns
     - +0.102 ns
   * - die area, goal
     - 3.236 mm2 (3.225 to 3.31)
     - 2.987 mm2 (2.98 to 3.052)
   * - faults caught
     - 13 of 13
     - none listed (same RTL)

After the release, the clock tree check gained a stop for parasitics that
do not fit the layout (commit 8c197ef). Run again on both release layouts
it gave the same figures (3.260 ns and 3.495 ns at ss), and on the base
with the smaller outline's SPEF it stopped as it should.

Not run: a second release run on another machine, and any check of the
package beyond its manifest.
