Integration notes
=================

These notes are for the chip's top level: what each outline of ``sts_fpv``
hands over, how it is placed, supplied, clocked and timed, and what its
views leave out. Figures name the run that made them (records in
``runs/``). Port functions are in :doc:`interface`, and the sizes and their
derivation in :doc:`plan`.

Hand-off
--------

Both outlines are built from the same frozen netlist (39,775 cells, 96
taps; see the plan, section RTL freeze), which holds the saturation flag.
``make signoff`` rebuilds both outlines from a clean checkout, runs the
project's checks and the sign-off command on both, and ends with ``make
handoff``, which packs each outline into ``build/handoff/base/`` and
``build/handoff/b0/``. Earlier releases are rebuilt and packed from their
own commits (see the README). Nothing in the package is committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``layout/sts_fpv.gds``
     - the layout, with the banks' own GDS merged and the pin shapes on the
       drawing datatype as well as the pin datatype, so that the top's
       wires join them
   * - ``layout/sts_fpv.def``, ``sts_fpv.odb``
     - the routed database, as DEF and in the router's own format
   * - ``layout/sts_fpv_pins.csv``
     - the pin plan: every signal port's edge, layer, centre and size
   * - ``views/sts_fpv.lef``
     - abstract: pins, and every layer in use blocked over the block
   * - ``views/sts_fpv.v``, ``sts_fpv_pg.v``
     - the final netlist, without and with supply pins
   * - ``views/sts_fpv_CORNER.spef``
     - parasitics of the routed wires at each corner, extracted as sign-off
       extracts them: maximum RC at ``ss_100C_1v60``, nominal at
       ``tt_025C_1v80``, minimum RC at ``ff_n40C_1v95``
   * - ``views/sts_fpv_CORNER.lib``
     - functional-mode timing view at each corner, each written in a
       session with only that corner's cell library and that corner's
       parasitics loaded, from the constraints without port drivers (the
       top times its own drivers)
   * - ``constraints/sts_fpv_func.sdc``, ``sts_fpv_shift.sdc``
     - the block's constraints of both modes as resolved after the tree,
       the port budgets referred to a register clock pin
   * - ``records/``
     - the sign-off command's report of this outline, an excerpt written
       from that report, and the table of layout runs
   * - ``MANIFEST.txt``
     - the SHA-256 checksum of every file, the commit, the sign-off verdict
       and the run; it is written only if the packed GDS and DEF are the
       ones that the sign-off run read

To take an outline into the top, place ``sts_fpv.lef`` at the pin plan's
coordinates on the top's grid, join its met5 supply straps, read the
Liberty view of each corner (or the netlist and the corner's SPEF for flat
timing), and merge ``sts_fpv.gds`` in place of the abstract. Check the
manifest's checksums after copying.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um, from the die's lower left corner)
   * - base
     - 2,556 x 1,278
     - 10.12, 10.88 to 2,545.64, 1,264.80
   * - smaller (next stepping)
     - 2,556 x 1,180.08
     - 10.12, 10.88 to 2,545.64, 1,166.88

Pins lie on the die edge, signals on met2 (north and south, 0.92 um pitch)
and met3 (west and east, 0.68 um pitch). The pin plans in ``doc/pins``
give every pin; in summary:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span in the base (um)
   * - west
     - 74 (``smp_``)
     - y = 564.06 to 613.70
   * - east
     - 66 (``res_``)
     - y = 566.78 to 610.98
   * - north
     - 11 (``sts_``)
     - x = 1,115.27 to 1,124.47
   * - south
     - 112 (clocks, resets, APB, scan)
     - x = 1,068.81 to 1,170.93

In the smaller outline the west, east and south pins keep their base
coordinates, and the north pins keep their x and order and move down with
the edge by 97.92 um. ``make check-routed-floorplan`` holds each routed
outline to the committed plans (the smaller outline to the base's plan on
three edges and to the base's x and order on the north edge), and the
smaller outline's sign-off configuration holds its ports and their order on
every edge to the base's.

Releases 1.0 to 1.2 had dies of 2,544 x 1,272 um and 2,544 x 1,174.08 um.
The die of release 1.3 is 12 um wider and 6 um taller, its north and south
pins keep their x, and its west and east pins lie 3.40 um higher.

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
gives these arrivals at its flip-flops and bank pins, timed with
sign-off's parasitics of each corner and the SDC's 5% OCV (``make
check-clock-tree``, run r32, whose base layout is that of r31):

.. list-table::
   :header-rows: 1

   * - corner
     - base: earliest, mean, latest (ns)
     - smaller: earliest, mean, latest (ns)
   * - ss_100C_1v60
     - 2.179, 2.608, 2.750
     - 2.147, 2.759, 2.993
   * - tt_025C_1v80
     - 1.206, 1.439, 1.539
     - 1.175, 1.515, 1.640
   * - ff_n40C_1v95
     - 0.788, 0.948, 1.018
     - 0.777, 0.993, 1.069

The limit is 3.5 ns at every corner, matching the neighbours' trees.

The mean arrival, from which the port budgets count, moves with every
layout (2.668 and 2.729 ns at ss in release 1.2), so a top balanced to an
earlier release must move its reference; the hand-off's views and
constraints carry the figures of the layouts they were written from. The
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
- The typical view rests on nominal parasitics, which sign-off does not
  time; the slow and fast views rest on the parasitics that sign-off
  times.
- The timing views are of the functional mode only, and leave out path
  exceptions with ``-through`` or ``-to``, so they may be tighter than the
  block.
- The abstract carries antenna values where the extraction gave them; the
  top should still check antennas on the nets that cross the block's edge.
