r10: routing the smaller outline
================================

The smaller outline (2,516 x 1,162.8 um) went through the same stages as the base in r09,
from its own placement. The branch lines and nodes of the tree stand where they stand in
the base, since the bank columns keep their x.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - functional WNS / TNS at ss
     - shift WNS at ss
     - hold at ff
   * - cts
     - 71 s
     - +0.682 / 0 ns
     - +13.114 ns
     - +0.098 ns
   * - global_route
     - 50 s
     - +0.284 / 0 ns
     - +12.435 ns
     - +0.100 ns
   * - detail_route
     - 38 s
     - +0.392 / 0 ns
     - +12.590 ns
     - +0.075 ns
   * - finish and GDS
     - 4 s and 10 s
     - 
     - 
     - 

The detailed router went from 4,643 markers to none in six passes. Antenna repair found
177 nets and placed 57 diodes and 46 repeaters, and no net was left over a rule. Global
routing is tighter than in the base: 4,899 routing cell edges exceed the cut capacity, and
0.6% of the die lies above what the detailed router can fill, the worst at the south end
of the east side channel. It still routed clean.

The clock check on the routed layout:

.. list-table::
   :header-rows: 1

   * - smaller outline, routed
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - latest flip-flop or bank pin
     - 3.468 ns
     - 2.007 ns
     - 1.391 ns
   * - skew over flip-flops and bank pins
     - 1.130 ns
     - 0.642 ns
     - 0.443 ns

It fails on the die's corners::

    check_clock_tree: FAIL no flop within 100 um of a die corner outside the outer strips
      (227, first ['u_correlator.g_tap[10].u_tap.shadow_i[10]$_DFF_P_', ...])

The cause is the placement, not the tree. The west margin between the core edge and bank 0's
keep-out is a column of rows 20 um wide with no blockage, and at the smaller outline's
density the placer fills it with 275 flip-flops of taps 0 to 12 and the port 1 registers of
banks 0 and 4, from y = 90 to 1,145 um, 227 of them in the north-west corner. In the base
the same column holds one flip-flop. A blockage over the west margin beside the banks, as
the narrow channels have, would keep them in the middle band.

The latest sink at ss, ``u_sts_rx.read_pointer[3]``, stands 32 ps under the limit, and
the skew is within 70 ps of the check's limit of a tenth of the period. The sign-off subset
was not run on this outline.
