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
taps; see the plan, section RTL freeze). Release 1.2 is each outline with
the saturation flag of release 1.1 added as an ECO (see the plan, section
Saturation flag ECO) on a rebuilt clock tree (section Clock tree).
``make signoff`` rebuilds both outlines and both ECO layouts from a clean
checkout, runs the project's checks and the sign-off command on all four,
and ends with ``make handoff``, which packs release 1.2 into
``build/handoff/base_eco1/`` and ``build/handoff/b0_eco1/``, with the
release pin plans, since neither the ECO nor the new tree moves a pin.
Release 1.2 is not signed off yet (see the README); the signed-off
package is release 1.1's. Releases 1.0 and 1.1 are rebuilt and packed
from their own commits (see the README). Nothing in the package is
committed.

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
     - 2,544 x 1,272
     - 10.12, 10.88 to 2,533.68, 1,259.36
   * - smaller (next stepping)
     - 2,544 x 1,174.08
     - 10.12, 10.88 to 2,533.68, 1,161.44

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
     - y = 560.66 to 610.30
   * - east
     - 66 (``res_``)
     - y = 563.38 to 607.58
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
gives these arrivals at its flip-flops, timed with sign-off's parasitics of
each corner and the SDC's 5% OCV (``make check-clock-tree``, run r24):

.. list-table::
   :header-rows: 1

   * - corner
     - base: earliest, mean, latest (ns)
     - smaller: earliest, mean, latest (ns)
   * - ss_100C_1v60
     - 2.406, 2.941, 3.260
     - 2.590, 3.119, 3.495
   * - tt_025C_1v80
     - 1.320, 1.635, 1.815
     - 1.424, 1.728, 1.969
   * - ff_n40C_1v95
     - 0.867, 1.086, 1.221
     - 0.927, 1.138, 1.315

These are release 1.0's figures (run r24); the latest sinks of release
1.1's ECO layouts differ from them by 1 and 2 ps (run r27). The limit is 3.5 ns at every
corner, matching the neighbours' trees. The smaller outline's latest sink
at ss lies 5 ps inside it.

Release 1.2's rebuilt tree gives these arrivals on the ECO layouts (run
r30, commit 52e865e), with the change from the figures above in brackets:

.. list-table::
   :header-rows: 1

   * - corner
     - base: earliest, mean, latest (ns)
     - smaller: earliest, mean, latest (ns)
   * - ss_100C_1v60
     - 2.135, 2.668, 2.840 (-0.271, -0.273, -0.420)
     - 2.073, 2.729, 2.941 (-0.517, -0.390, -0.554)
   * - tt_025C_1v80
     - 1.186, 1.468, 1.572 (-0.134, -0.167, -0.243)
     - 1.151, 1.500, 1.606 (-0.273, -0.228, -0.363)
   * - ff_n40C_1v95
     - 0.780, 0.965, 1.040 (-0.087, -0.121, -0.181)
     - 0.758, 0.983, 1.058 (-0.169, -0.155, -0.257)

Against r29's layouts of release 1.2 (commit 6b119f8), the base's latest
sink at ss came 0.079 ns earlier and its mean 0.009 ns earlier; the
smaller outline's mean moved by less than 0.015 ns at every corner.

The mean arrival, from which the port budgets count, comes 0.27 ns
(base) and 0.39 ns (smaller) earlier at ss than in releases 1.0 and 1.1, so a top balanced to the
earlier releases must move its reference for release 1.2; the hand-off's views and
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
