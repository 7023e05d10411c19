r32: release 1.3
================

Cause and fix
-------------

The release run r31 failed the smaller outline on electrical: the far
west arm's node inputs saw up to 0.762 ns of slew at ss against the
0.75 ns limit. The arm limit moved into the settings, and the smaller
outline cuts its twelve west nodes into three arms of four instead of two
of six (eight roots in all). The base keeps six and its layout is
unchanged (the same DEF checksum as r31).

.. list-table::
   :header-rows: 1

   * - smaller outline
     - r31 (two west arms of six)
     - r32 (three west arms of four)
   * - worst slew at ss (sign-off)
     - 0.762 ns at ``clock_node_0/A``
     - 0.081 ns, a bank address pin (no clock node among the worst)
   * - latest sink at ss, skew at ss (clock tree check)
     - 2.978, 0.544 ns
     - 2.993, 0.620 ns
   * - setup, hold (sign-off)
     - +0.482, +0.054 ns
     - +0.535, +0.100
   * - clock power, power (sign-off)
     - 13.112, 116.81 mW
     - 13.159, 116.70 mW

The lighter arms reach their nodes earlier, so the early west sinks lead
the latest ones by more: the skew at ss rose to 0.620 ns, still listed in
``signoff/pending``, and the latest sink at ss lies 7 ps inside the clock
tree check's 3.0 ns.

Release run
-----------

In a clean clone of commit f05ad9f beside the working tree, with an
empty home folder and ``build/`` a link to an empty folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_RUN=r32 FLOW_THREADS=7

It took 4,119 s on 15 cores and ended with exit status 0::

    PASS  faults       5 of 5 items passed, 1606 s
    SIGNOFF PASS sts_fpv_b0: 32 passed; not applicable: rebuilt, levels
    PASS  faults       19 of 19 items passed, 2204 s
    SIGNOFF PASS sts_fpv: 31 passed; not applicable: frozen, rebuilt, levels
    write_manifest: sign-off of sts_fpv: PASS
    write_manifest: sign-off of sts_fpv_b0: PASS

Every own check passed: clock tree (base 8 passed; smaller 7 passed, the
listed skew open; the planted tree faults found), routed floorplan and
pin plans (87 and 98 items), the clone merge faults, equivalence of both
final netlists, scan shift (8 chains each) and four-state reset with
their planted faults. A clean-clone CI run (``.ci/run``) at the same
commit passed in 688 s. Excerpts are in ``signoff/r32_sts_fpv.txt`` and
``signoff/r32_sts_fpv_b0.txt``.

Routed DEF checksums, the same as the development build: base
``8ad54c62c639db41bd51b8da9907926e`` (as r31), smaller outline
``9f767a2b09428a38f30ff3fa45a39bd8``.
