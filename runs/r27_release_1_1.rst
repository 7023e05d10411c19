r27: release 1.1
================

Release 1.1 is commit 4554848: release 1.0's flow and sources with the
saturation flag's patches, the ECO script of r26, its sign-off
configurations and the records of r26. In a clean clone of that commit,
with an empty home folder and ``build/`` a link to an empty folder, one
command rebuilt release 1.0 and both ECO layouts and signed off all four
configurations with the release bars::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r27

It took 7,704 s (128 minutes) on 15 cores, with a clean-clone ``make check`` beside it
for its first 11 minutes: both release layouts side by side, each
followed by its ECO (the ECO script in 9 s, the timing ECO stage in 83 s
and 41 s), then the release's own checks beside its two sign-off runs,
then the ECO layouts' own checks beside their two sign-off runs, then the
hand-off of all four. The logs end::

    SIGNOFF PASS sts_fpv_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sts_fpv: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       3 of 3 items passed, 1451 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sts_fpv_b0_eco1: 32 passed; not applicable: rebuilt, levels
    PASS  faults       3 of 3 items passed, 1476 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sts_fpv_eco1: 32 passed; not applicable: rebuilt, levels
    write_manifest: sign-off of sts_fpv_eco1: PASS
    write_manifest: layout/sts_fpv.gds is the layout that sign-off read

Every verdict carries the release bars, with no pending row. The base's
run of release 1.0 caught its 13 review faults, and each ECO run caught
its three faults: the flag from the wrong set and the flag kept at
acceptance in the saturation run, and the clip register on a gated leaf in
the gate simulation of the ECO netlist from all four starts. The four
manifests name commit 4554848, the release verdict and run r27.

The routed DEFs of both release 1.0 outlines have the same checksums as
in r25, and the release sign-off figures equal r25's (setup +0.600 ns and
+0.516 ns, hold +0.095 ns and +0.102 ns, power 119.4 mW and 121.2 mW), so
the record check compared 16 of 16 on each. The ECO layouts have the same
checksums as the ones that the development runs of r26 built with 6 and
8 threads.

The project's own checks all passed on the ECO layouts:

.. list-table::
   :header-rows: 1

   * - check
     - base ECO
     - smaller outline ECO
   * - clock tree, latest sink at ss (limit 3.5 ns)
     - 3.261 ns, skew 0.831 ns
     - 3.497 ns, skew 0.992 ns
   * - routed floorplan and pin plans
     - 87 of 87
     - 98 of 98
   * - equivalence with the patched RTL
     - passed in 24 s
     - passed in 30 s
   * - scan shift
     - 8 chains, measured as written
     - 8 chains, measured as written
   * - four-state reset (bench reading version 0x02)
     - passed
     - passed

Figures of the ECO layouts against release 1.0 in the same run, from the
sign-off reports (excerpts in ``runs/signoff/sts_fpv_eco1.txt`` and
``sts_fpv_b0_eco1.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0
     - base 1.1
     - smaller 1.0
     - smaller 1.1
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
   * - latest clock sink at ss
     - 3.260 ns
     - 3.261 ns
     - 3.495 ns
     - 3.497 ns
   * - power, workload at tt
     - 119.4 mW
     - 119.4 mW
     - 121.2 mW
     - 121.3 mW
   * - cells added, nets rerouted (goals 200, 400)
     -
     - 78, 241
     -
     - 79, 359
   * - start cells moved
     -
     - 0
     -
     - 0

The worst setup and hold paths of the ECO layouts are those of release
1.0 (a tap accumulator at +0.600 ns, and the ``res_ready`` port into the
result queue at +0.096 ns in the base). The smaller outline's latest clock
sink is 2 ps later than in release 1.0 and 3 ps inside the limit, the
smallest margin of the release.
