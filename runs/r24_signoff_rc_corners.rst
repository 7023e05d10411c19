r24: whole sign-off of both outlines at the fixed dies
======================================================

Since r21 the dies became fixed settings, the limits gained the outline
goals on ``die_area_um2``, the flow extracts at sign-off's RC corners and
a timing ECO stage runs after detailed routing (r22). At commit 0e5dbf0
both outlines were rebuilt from synthesis to GDS on 8 threads each and run
whole with ``--record``, side by side on 5 cores each (41 minutes each).
The project's own checks ran beside them (``make signoff-own``, 645 s)::

    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS sts_fpv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS sts_fpv_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the new figures and compared none, since figures
moved. The excerpts ``signoff/r24_sts_fpv.txt`` and
``signoff/r24_sts_fpv_b0.txt`` are of these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - base r21
     - base r24
     - smaller r21
     - smaller r24
   * - die area (goal)
     - 3.236e6 um2
     - 3.236e6 um2 (3.225e6 to 3.31e6)
     - 2.987e6 um2
     - 2.987e6 um2 (2.98e6 to 3.052e6)
   * - setup slack, func at ss
     - +0.600 ns
     - +0.600 ns
     - +0.516 ns
     - +0.516 ns
   * - hold slack at ff
     - +0.067 ns
     - +0.095 ns
     - +0.092 ns
     - +0.102 ns
   * - shift setup at ss
     - +14.147 ns
     - +14.147 ns
     - +13.309 ns
     - +13.309 ns
   * - cell area (sign-off's count)
     - 639,328 um2
     - 639,451 um2
     - 634,711 um2
     - 634,738 um2
   * - power, workload at tt
     - 119.37 mW
     - 119.38 mW
     - 121.20 mW
     - 121.20 mW
   * - latest clock sink at ss (own check)
     - 3.024 ns
     - 3.260 ns
     - 3.292 ns
     - 3.495 ns

The clock figures of r21 came from the router's nominal extraction and
those of r24 from sign-off's maximum RC, on trees that did not change; the
tree is discussed in r23.

Worst paths
-----------

Base, setup at ss, +0.600 ns: from ``u_correlator.cluster_lane[6]`` to
``u_correlator.g_tap[19].u_tap.accumulator_q[9]``. Seven ``fa_1`` carries
of 0.91 to 0.99 ns each take 6.6 ns of the 10.0 ns data path, and the
capture clock arrives through the cluster's accumulator gate 0.27 ns
before the launch clock.

Smaller outline, setup at ss, +0.516 ns: from
``u_floor_pass.half_sum0[0]`` to ``u_floor_pass.pair_total0[16]``. Ten
full-adder carries (``fa_2`` and ``fa_4``, 0.42 to 0.98 ns) take 8.4 ns of
the 10.0 ns data path. Launch and capture share the floor pass's clock
gate.

Base, hold at ff, +0.095 ns: from the input ``res_ready`` to
``u_res_queue.spare_valid``, through the port buffer, one ``o2bb2a`` and
one hold buffer (0.26 ns). The port's input delay counts from the clock arrival at the constraints'
reference register, which sign-off puts at 0.98 ns and the flow's timing,
with the same parasitics, at 1.02 ns. The flow therefore read this path
at +0.134 ns, above the ECO's hold margin, and the ECO left it; the
capture flip-flop's clock arrives at 1.15 ns in both.

Smaller outline, hold at ff, +0.102 ns: from
``u_correlator.g_tap[85].u_tap.shadow_i[9]`` straight to the scan data
input of ``u_correlator.g_tap[84].u_tap.accumulator_i[5]``, its neighbour
in the scan chain. The two registers sit
behind different clock gates of the same cluster, whose branches differ
by 0.17 ns.

Hold into the banks' pins is at least 0.157 ns (base) and 0.134 ns
(smaller outline). These paths, and every path through a bank, rest on the
banks' typical-only timing view and are estimates.

Bank address and mask pins
--------------------------

The sign-off electrical check lists the banks' address and mask pins as
macro pins whose 0.04 ns limit no cell meets. Its slew report at ss
(``timing/func/ss_100C_1v60/max_slew.rpt``) gives a worst transition of
0.090 ns in the base (``g_bank[3]...wmask0[0]``) and 0.093 ns in the
smaller outline (``g_bank[2]...addr1[7]``), and lists all 160 pins above
0.04 ns, the top of the banks' timing
tables. Delays at those pins are extrapolated estimates.

Not run in r24: the design review's fault entries (none were listed yet)
and ``--release``.
