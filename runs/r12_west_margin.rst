r12: west margin blockage
=========================

The first routing of the smaller outline (r10) failed the clock check's
corner rule: the 20 um strip between the west core edge and banks 0 and 4
held rows but no blockage, and the placer packed 227 flip-flops into its
north-west end. A soft blockage now covers the strip beside the first bank
of each row, as the narrow channels have.

Both outlines were taken again from the floorplan to GDS:

.. list-table::
   :header-rows: 1

   * - figure (after extraction)
     - base
     - smaller
   * - functional WNS, TNS at ss
     - +0.936 ns, 0
     - +0.067 ns, 0
   * - shift WNS at ss
     - +14.427 ns
     - +11.354 ns
   * - hold WNS at ff
     - +0.095 ns
     - +0.102 ns
   * - router markers
     - 0
     - 0

The base of this run went through the whole sign-off run
(``signoff/sts_fpv.txt`` in this folder): every check passed but the
figure record, which had no recorded figures to compare with. The smaller outline now failed
the corner rule on the other side::

    check_clock_tree: FAIL no flop within 100 um of a die corner outside the outer strips
      (235, first ['u_floor_pass.g_quarter[1].store[0][2]$_DFF_P_', ...])

The floor pass's stored magnitudes shift eastward into the candidate
search, and the placer drew part of quarter 1's store into the north-east
corner of the crowded east end. r13 blocks those corners.
