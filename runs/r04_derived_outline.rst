r04: derived outline with netlist C
===================================

Netlist C (38,948 cells, 12,600 flops) was placed in the outline that the floorplan derives
from it: 2,516 x 1,258 um for the base and 2,516 x 1,162.8 um after the north band of 35
rows (95.2 um), which is 15% of the base free area. Both outlines pass the floorplan check,
and their west, east and south pins match to the database unit.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - smaller
   * - utilization
     - 39.9%
     - 46.8%
   * - middle band height, density
     - 376 um, 53.7%
     - 279 um, 55.7%
   * - east end width, density
     - 306 um, 35.2%
     - 306 um, 57.1%
   * - functional WNS, TNS
     - +0.254 ns, 0
     - +0.323 ns, 0
   * - shift WNS
     - +15.109 ns
     - +14.536 ns
   * - hold WNS at ff
     - +0.042 ns
     - +0.064 ns
   * - cells over routing capacity
     - 31
     - 163

The closest functional paths at placement::

    0.254 u_floor_pass.pair_at[3][0] -> u_floor_pass.g_quarter[0].pair_sum_q[15]
    0.353 u_correlator.cluster_lane[13] -> u_correlator.g_tap[35].u_tap.accumulator_q[11]
    0.415 sts_ready (smaller outline, 5.4 ns output budget)

Some tap cells of quarters 1 and 2 spill into the centre channel, which has no blockage
because it is 100 um wide between keep-outs. The clock trunk and the north and south pins'
logic share that channel, so its use should be watched at clock tree synthesis. Figures
rest on the banks' typical-only view and on placement estimates of the wires.
