r18: outline sized from the measured routed area
=================================================

The first full pass (r12 to r14) routed the base at 41.9% utilization by
the plan's definition (taps and clock tree in, fill out), against the
specification's 40%: the floorplan had sized the core with 15% over the
scan netlist for taps and placement buffers, and the clock tree and timing
repair added more. The routed base of r14 held 651,818 um2 of cells, 20.2%
over the scan netlist's 542,136 um2.

Fix: the floorplan's allowance became the measured growth, 20%
(``growth_allowance`` in ``flow/settings.tcl``). The base die grew from
2,516 x 1,258 um to 2,544 x 1,272 um, and the north band of the smaller
outline from 35 to 36 rows (97.92 um). Both outlines were rebuilt from the
floorplan to GDS on 8 threads, with the environment SDC now among the
stage inputs. The RTL and the netlist are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - base r14
     - base r18
     - smaller r14
     - smaller r18
   * - die (um)
     - 2,516 x 1,258
     - 2,544 x 1,272
     - 2,516 x 1,162.8
     - 2,544 x 1,174.08
   * - routed cell area (um2), utilization
     - 651,818, 41.9%
     - 663,764, 40.8%
     - 673,378, 51.1%
     - 655,138, 47.5%
   * - functional WNS at ss after extraction
     - +0.936 ns
     - +0.520 ns
     - +0.100 ns
     - +0.418 ns
   * - shift WNS at ss
     - +14.427 ns
     - +13.917 ns
     - +12.572 ns
     - +13.108 ns
   * - hold WNS at ff
     - +0.095 ns
     - +0.089 ns
     - +0.091 ns
     - +0.097 ns
   * - insertion delay, skew at ss
     - 3.089 ns, 0.946 ns
     - 3.024 ns, 0.758 ns
     - 3.340 ns, 0.916 ns
     - 3.292 ns, 0.896 ns
   * - global routing cells over capacity at placement
     - 
     - 25
     - 
     - 107
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Utilization and the pin comparison come from ``make check-routed-floorplan``
(78 of 78 items passed on the smaller outline, 76 of 76 on the base),
insertion delay and skew from ``make check-clock-tree``, the rest from the
flow's stage reports. The smaller outline gained the most: its free area grew by 4.5%, its
clock tree's latest sink came in by 48 ps, and its setup slack rose by
0.32 ns. The base lost 0.42 ns of setup
slack with the longer wires of the larger die and still meets the period
with 0.52 ns.

The first run of the continuous-integration test on these settings
(commit 9f5b2e0, in a clean clone) failed: the placed smaller outline held
44.8% against the 47.2% that the floorplan check then expected of every
stage, 2.4 points off with a tolerance of 2, because the outline now
allows for the clock tree and repair that come after placement::

    check_floorplan: FAIL utilization 44.8% against 47.2% (cells 617395 um2, free area 1377807 um2)

The check now expects a placed layout at the target times 1.15/1.20 (38.3%
base, 45.2% smaller) and judges only the routed layout against the target
itself (commit 2c3274e). The same test then passed at 2c3274e and at
ab0e535.
