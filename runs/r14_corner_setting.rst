r14: corner blockages in the smaller outline only
=================================================

After r13 the east-end corner blockages became a setting of the smaller
outline (``east_corner_blockage`` in ``flow/variant/``), and both outlines
were rebuilt from the floorplan to GDS with the committed flow. The base
came out with r12's figures and the smaller outline with r13's, to the
picosecond, so the whole sign-off runs of r12 and r13 stand for this flow.

.. list-table::
   :header-rows: 1

   * - figure (after extraction)
     - base
     - smaller
   * - functional WNS at ss
     - +0.936 ns
     - +0.100 ns
   * - shift WNS at ss
     - +14.427 ns
     - +12.572 ns
   * - hold WNS at ff
     - +0.095 ns
     - +0.091 ns
   * - insertion delay, skew at ss
     - 3.089 ns, 0.946 ns
     - 3.340 ns, 0.916 ns
   * - router markers
     - 0
     - 0

Only the flow's own timing and the clock check were run on these
rebuilds; the DEF files were not compared byte by byte with the earlier
runs'.
