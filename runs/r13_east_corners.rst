r13: east-end corner blockages
==============================

Soft blockages of 100 um squares now keep the two corners of the east end
free, since the west corners hold banks. The smaller outline was taken from
the floorplan to GDS again and passes the clock check at every corner::

    check_clock_tree: pass ss_100C_1v60 insertion delay 3.340 ns (limit 3.50 ns)
    check_clock_tree: pass ss_100C_1v60 skew 0.916 ns (limit 1.20 ns)
    check_clock_tree: pass tt_025C_1v80 insertion delay 1.947 ns (limit 3.50 ns)
    check_clock_tree: pass ff_n40C_1v95 insertion delay 1.351 ns (limit 3.50 ns)
    check_clock_tree: pass no flop within 100 um of a die corner outside the outer strips (0)

.. list-table::
   :header-rows: 1

   * - figure (smaller outline)
     - r12
     - r13
   * - functional WNS at ss
     - +0.067 ns
     - +0.100 ns
   * - hold WNS at ff
     - +0.102 ns
     - +0.091 ns
   * - flip-flops in a far corner
     - 235
     - 0
   * - router markers
     - 0
     - 0

The base was rebuilt with the same blockages and then missed the clock
check by 19 ps, the tree builder having spent skew differently::

    check_clock_tree: FAIL ss_100C_1v60 insertion delay 3.519 ns (limit 3.50 ns,
      at u_correlator.g_tap[95].u_tap.shadow_q[9]$_DFF_P_/CLK)

The base's east end is filled to a third and never packed its corners, so
the corner blockages are now a setting of the smaller outline alone. The
base, rebuilt without them, gave r12's layout again (the same slack to the
picosecond) with 3.089 ns of insertion delay and 0.946 ns of skew at ss.
The smaller outline of this run went through the whole sign-off run
(``signoff/sts_fpv_b0.txt`` in this folder): every check passed but the
figure record, as for the base.
