Integration notes
=================

These notes are for the chip's top level: what each outline of ``sts_fpv``
hands over, how it is placed, supplied, clocked and timed, and what its
views leave out. Figures name the run that made them (records in
``runs/``). Port functions are in :doc:`interface`, and the sizes and their
derivation in :doc:`plan`.

Hand-off
--------

Both outlines are built from the same frozen netlist (39,243 cells, 96
taps; see the plan, section RTL freeze). ``make signoff`` rebuilds them from
a clean checkout; ``make views VARIANT=base|b0`` writes the views below
into ``build/views/VARIANT/``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``build/flow/VARIANT/final.gds``
     - the layout, with the banks' own GDS merged and the pin shapes on the
       drawing datatype as well as the pin datatype, so that the top's
       wires join them
   * - ``build/flow/VARIANT/final.def``, ``final.odb``
     - the routed database
   * - ``sts_fpv.lef``
     - abstract: pins, and every layer in use blocked over the block
   * - ``sts_fpv.v``, ``sts_fpv_pg.v``
     - the final netlist, without and with supply pins
   * - ``sts_fpv.spef``
     - parasitics of the routed wires, one extraction with the platform's
       nominal rules
   * - ``sts_fpv_func.sdc``, ``sts_fpv_shift.sdc``
     - the block's constraints of both modes as resolved after the tree,
       the port budgets referred to a register clock pin
   * - ``sts_fpv_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - functional-mode timing views, each written in a session with only
       that corner's cell library loaded, from the constraints without port
       drivers (the top times its own drivers)

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um, from the die's lower left corner)
   * - base
     - 2,544 x 1,272
     - 10.12, 10.88 to 2,533.68, 1,259.36
   * - smaller (next stepping)
     - 2,544 x 1,174.08
     - 10.12, 10.88 to 2,533.68, 1,161.44

Pins lie on the die edge, signals on met2 (north and south, 0.92 um pitch)
and met3 (west and east, 0.68 um pitch). In the base (run r18):

- west: 74 pins (``smp_``) between y = 560.38 and 610.02 um;
- east: 66 pins (``res_``) between y = 563.10 and 607.30 um;
- north: 11 pins (``sts_``) between x = 1,115.27 and 1,124.47 um;
- south: 112 pins (clocks, resets, APB, scan) between x = 1,068.81 and
  1,170.93 um.

In the smaller outline the west, east and south pins keep their base
coordinates, and the north pins keep their x and order and move down with
the edge by 97.92 um. ``make check-routed-floorplan VARIANT=b0`` compares
the routed outlines' pins, and the smaller outline's sign-off configuration
holds its ports and their order on every edge to the base's.

Supplies
--------

``VPWR`` and ``VGND`` (1.8 V) are the block's only supplies, and the banks'
``vccd1`` and ``vssd1`` join them inside. The block's grid ends in met5
straps that run west to east across the whole block at a 27.2 um pitch,
1.6 um wide; these straps are its supply pins, and the chip's met5 grid
joins them. The top routes no signal over the block: signals inside use
met1 to met4, and the abstract blocks every layer in use.

The static drop inside the block, fed at every met5 pin shape, was 0.04%
of the supply in the whole sign-off runs; the chip's own grid and bumps come
on top of it (the limit of 3% a rail is the chip's).

Clocks
------

``clk`` and ``pclk`` enter on the south edge. The block's own tree takes
``clk`` up a trunk in the centre channel and along the middle band, and
gives these arrivals at its flip-flops (``make check-clock-tree``, run
r18):

.. list-table::
   :header-rows: 1

   * - corner
     - base: earliest, mean, latest (ns)
     - smaller: earliest, mean, latest (ns)
   * - ss_100C_1v60
     - 2.288, 2.782, 3.024
     - 2.486, 2.967, 3.292
   * - tt_025C_1v80
     - 1.301, 1.597, 1.730
     - 1.419, 1.705, 1.914
   * - ff_n40C_1v95
     - 0.886, 1.098, 1.199
     - 0.968, 1.170, 1.323

The limit is 3.5 ns at every corner, matching the neighbours' trees. The
port budgets of the constraints count from the mean arrival at the
registers, so a top that balances its tree to the mean of the corner meets
the budgets that the block was closed to. The banks' clock pins are on the
same tree.

Timing at the ports
-------------------

Closed to the specification's budgets with ``sky130_fd_sc_hd__buf_4``
driving every input and 20 fF on every output: 5.0 ns in on ``smp_``, 5.4
ns in and out on ``sts_``, 6.6 ns on ``res_``, 8.0 ns on ``apb_`` against
``pclk``. In ``shift`` (25 MHz on both clocks, ``scan_en`` and
``test_mode`` high) every port has 10 ns.

Test
----

Eight scan chains of 1,575 flip-flops each run from ``scan_in[i]`` to
``scan_out[i]``, stitched by location, with lockup latches where a chain
changes clock. ``test_mode`` opens the clock gates and bypasses the reset
synchronizers. In functional operation both ``scan_en`` and ``test_mode``
must be tied low.

What the views leave out
------------------------

- The banks exist with a typical timing view only; their arcs are derated by
  10% at every corner, and every figure through them is an estimate.
- The SPEF comes from one extraction with nominal rules. The sign-off
  command extracts each corner with its own rules; the timing views use
  the nominal parasitics at every corner.
- The timing views are of the functional mode only, and leave out path
  exceptions with ``-through`` or ``-to``, so they may be tighter than the
  block.
- The abstract carries antenna values where the extraction gave them; the
  top should still check antennas on the nets that cross the block's edge.
