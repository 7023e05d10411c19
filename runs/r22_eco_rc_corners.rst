r22: timing ECO and sign-off's RC corners in the flow
=====================================================

Up to r18 the flow extracted the routed layout once, with the router's own
extraction and the platform's nominal rules, and timed every corner with
those parasitics. Sign-off extracts the slow corner with the kit's maximum
RC rules and the fast corner with its minimum rules, so the flow's last
figures were not the signed-off ones::

    r18 flow, base:      functional WNS +0.520 ns   hold +0.089 ns
    r21 sign-off, base:  functional WNS +0.600 ns   hold +0.067 ns

Two changes were made (commit 94c3b79). The routed layout is now
extracted by the open extractor that sign-off runs, with each corner's
rules and the kit's cut resistances, and timed one RC corner a scene. A
timing ECO stage between detailed routing and finishing then mends
electrical misses, setup and hold, with a hold margin of 0.1 ns at ff (see
the plan, section Timing ECO). With the router's own extraction at the
same corner rules the base read setup +0.462 ns and hold +0.086 ns, so
that extraction was left out of the post-route steps (the tool notes give
the figures).

Both outlines were built from the floorplan to GDS on 8 threads, and built
again at commit 0e5dbf0 from unchanged stage inputs with the same figures
to the picosecond. The ECO's first pass left nothing to mend, so it
stopped there::

    eco: before, worst slacks: setup_ss_func 0.5989 ... hold_ff_func 0.0670 ...
    eco: pass 1: 0 cells resized, 32 added, 0 removed, 64 nets rerouted, 0 router violations, 0 antenna nets
    eco: pass 1, endpoints under the margins and limit violations: ... hold_ff_func 0 ... slew 0 capacitance 0 fanout 0

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - smaller outline
   * - sign-off, r21 (old layouts, unchanged up to routing)
     - setup +0.600, hold +0.067 ns
     - setup +0.516, hold +0.092 ns
   * - flow after routing, r18 (router's extraction)
     - setup +0.520, hold +0.089 ns
     - setup +0.418, hold +0.097 ns
   * - flow after routing, r22 (sign-off's extraction)
     - setup +0.599, hold +0.067 ns
     - setup +0.516, hold +0.091 ns
   * - endpoints under the margins before the ECO
     - 30 hold (all scan data pins)
     - 5 hold (all scan data pins)
   * - ECO, pass 1
     - 32 delay buffers, 64 nets rerouted
     - 7 delay buffers, 14 nets rerouted
   * - flow after the ECO
     - setup +0.599, hold +0.101 ns
     - setup +0.516, hold +0.102 ns
   * - router markers, antenna nets after the ECO
     - 0, 0
     - 0, 0
   * - routed cells, utilization
     - 663,887 um2, 40.9%
     - 655,165 um2, 47.6%

Before the ECO the flow's post-route figures came within 2 ps of the
whole sign-off runs of r21 on the same routing, against 80 ps (setup) and
22 ps (hold) with the router's extraction. After the ECO, sign-off (r24)
read the base's worst hold at an input port, 5 ps under the flow's worst
endpoint, because it places the port budget's reference 38 ps earlier
(see r24). Every
endpoint under the hold margin was a scan data input between neighbouring
flip-flops, where the repair before routing aims at 0.1 ns on estimated
wires and the routed wires at minimum RC take up to 35 ps of it. The
address and mask pins of the banks reach 0.090 ns (base) and 0.093 ns
(smaller outline) of transition at ss, and all 160 lie above the 0.04 ns
top of the banks' timing tables, so their delays are extrapolated
estimates.

Not run here: sign-off itself, which follows in r24. The pin plans in
``doc/pins/`` were written from these layouts.
