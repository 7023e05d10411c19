r01: the plan's outline with netlist A
======================================

The first synthesized netlist (A) was placed in the plan's outline of 2,440 x 1,220 um and in
the smaller outline cut from it. Netlist A holds 46,079 cells and 15,017 flops against the
plan's 38,400 and 12,000, and after scan insertion, taps and placement buffers it filled
53.0% of the base free area and 62.4% of the smaller one.

The smaller outline then failed. Its east end reached 93.8% density, legalization moved
cells up to 544 um, and the threshold product of the back-search missed setup by 2.6 ns::

    detail_place: timing ss_func functional wns -2.608, ss_func wns -2.608 tns -44.422
    Startpoint: u_path_search.operand_threshold[7]$_DFFE_PP_
    Endpoint: u_path_search.partial_high[26]$_DFFE_PP_

The cause is the outline, not the path: in a die sized for the netlist the same path met
timing. The floorplan now sizes a 2:1 die from the netlist, with the scan twins' extra area
and a 15% allowance for taps and placement buffers, at 40% of the core less the banks
(r04). Netlist C, which is close to the plan's size, gives 2,516 x 1,258 um, 3% over the
plan's figure. In the plan's outline netlist C still fills 45.0% and 53.1% (r02), and the
east end of the smaller outline reaches 70.6%.

.. list-table::
   :header-rows: 1

   * - netlist, outline
     - utilization, base / smaller
     - middle band density
     - east end density
     - functional WNS, smaller outline
   * - A, plan's
     - 53.0% / 62.4%
     - 62.1% / 68.7%
     - 66.8% / 93.8%
     - -2.608 ns
   * - C, plan's
     - 45.0% / 53.1%
     - 56.3% / 61.7%
     - 50.2% / 70.6%
     - +0.258 ns
   * - C, derived
     - 39.9% / 46.8%
     - 53.7% / 55.7%
     - 35.2% / 57.1%
     - +0.323 ns

The derived outline moves with the netlist until the RTL is frozen, and the pins follow it.
The TNS of netlist A was not taken apart from the shift paths.
