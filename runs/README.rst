Layout runs
===========

``runs.csv`` holds one row for each outline of each run that decided something, and each
run has a record beside it. Runs r00 to r07 went to detailed placement with ideal clocks,
and later runs through the clock tree and routing with propagated clocks, a row for each
stage. Timing is taken at ``ss_100C_1v60`` (setup) and ``ff_n40C_1v95`` (hold) with 5% OCV
on 8 threads, on placement estimates up to the tree, global routes at ``global_route`` and
extracted wires at ``detail_route`` and ``eco``. From r22 on the routed wires are extracted
as sign-off extracts them, at maximum RC for ss and minimum RC for ff, and rows of stage
``eco`` give the figures after the timing ECO. Rows of stage ``signoff`` give the figures of a whole
run of the sign-off command on that layout, which extracts and times it afresh; excerpts of
those runs are in ``signoff/``, and ``signoff.csv`` holds the figures its record check
compares.
Run r33 ran the bench alone, with no layout, so it has a record and no row.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - netlist
     - A: 46,079 cells and 15,017 flops, the first synthesized netlist. C: 38,948 cells and
       12,600 flops, the netlist at 96 taps. C2: 39,251 cells, C with the padded reads.
       C2+eco1: C2's routed layout with the saturation flag ECO of release 1.1, whose
       reference is the patched copy's netlist (39,138 cells).
       D: 39,775 cells and 12,814 flops, release 1.3's netlist with the repaired search
       and the flag in the RTL.
   * - func_wns_ns, func_tns_ns
     - setup slack in the functional mode, without the shift paths into SCD pins, lockup
       latches and ``scan_out`` (empty where it was not taken apart)
   * - shift_wns_ns, ff_hold_ns
     - setup slack in the shift mode, and hold slack of the functional mode at the fast corner
   * - overflow_gcells
     - at placement, global routing cells over the capacity less the 20% adjustment; at
       routing, routing cell edges over the global routing stage's own cut capacity (empty
       where no estimate was run). Every such cell or edge still had free tracks
   * - drc
     - markers left by the detailed router (empty where the run was not routed)
   * - cell_area_um2, utilization_pct
     - placed standard cells, taps included, and their share of the core less the banks
