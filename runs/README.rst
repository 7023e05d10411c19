Placement runs
==============

``runs.csv`` holds one row for each outline of each run that decided something, and each
run has a record beside it. Every run went to detailed placement with ideal clocks at
``ss_100C_1v60`` (setup) and ``ff_n40C_1v95`` (hold), 5% OCV and 8 threads.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - netlist
     - A: 46,079 cells and 15,017 flops, the first synthesized netlist. C: 38,948 cells and
       12,600 flops, the netlist at 96 taps. C2: 39,251 cells, C with the padded reads.
   * - func_wns_ns, func_tns_ns
     - setup slack in the functional mode, without the shift paths into SCD pins, lockup
       latches and ``scan_out`` (empty where it was not taken apart)
   * - shift_wns_ns, ff_hold_ns
     - setup slack in the shift mode, and hold slack of the functional mode at the fast corner
   * - overflow_gcells
     - global routing cells over the capacity less the 20% adjustment (empty where the
       estimate was not run); every such cell still had free tracks
   * - drc
     - empty: no run has been routed
   * - cell_area_um2, utilization_pct
     - placed standard cells, taps included, and their share of the core less the banks
