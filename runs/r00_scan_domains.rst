r00: scan chains across the two clocks
======================================

The APB slave's 94 flops run on ``pclk`` and every other flop on ``clk``. The first
stitching cut the block into eight stripes by location and ordered each stripe's flops by
clock, so the APB flops fell into two chains and chain 3 ended on an APB flop. In the
functional mode the stitched shift paths are still timed, and that chain's end met the
``scan_out`` budget, which is set on ``clk``, from a ``pclk`` register::

    scan_out[3] (output)                 7609.69 7621.28  -11.59 (VIOLATED)
    u_apb_if.apb_prdata[28]$_DFFE_PP0P_/SCD (sky130_fd_sc_hd__sdfrtp_4) 1218.72 1221.30 -2.58 (VIOLATED)

The stitcher now gives every flop of a smaller clock domain to the one chain whose stripe
holds the domain's middle. There the domain's flops follow the chain's first flop, between
two lockup latches (``sky130_fd_sc_hd__dlxtn_1``, gated by the launching clock), so every
``scan_in`` and ``scan_out`` stays on ``clk`` and the stripes are cut so that the chains
still differ by one flop at most. Each synchronizer's first stage shifts straight into its
own second stage, and no chain ends on one.

.. list-table::
   :header-rows: 1

   * - netlist A, plan's outline
     - lockup latches
     - worst slack over all functional endpoints
     - TNS
   * - APB flops in two chains
     - 2
     - -11.593 ns
     - -16.962 ns
   * - APB flops in one chain
     - 2
     - -1.993 ns
     - -4.241 ns

What remains are the two lockup hops, which the functional mode times between two
asynchronous clocks, and ``scan_out`` paths longer than the 1.66 ns that a 10 ns output
delay leaves of a core cycle. With ``scan_en`` low none of them carries data, so the
functional SDC needs exceptions for them, and the placement figures in ``runs.csv`` leave
them out. The early sign-off run fails the functional SDC for the same ports, which have
delays but no budget in the specification's limits.
