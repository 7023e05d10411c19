r09: routing the base outline
=============================

The base placement of netlist C went through the clock tree of r08, global and detailed
routing and fill to ``final.def`` and ``final.gds``. Signals use met1 to met4 and the clock
trunk met3 and met4, so met5 keeps only the chip's grid. Every stage ran on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - functional WNS / TNS at ss
     - shift WNS at ss
     - hold at ff
   * - detail_place (r04)
     - 
     - +0.254 / 0 ns
     - +15.109 ns
     - +0.042 ns, ideal clocks
   * - cts
     - 69 s
     - +0.359 / 0 ns
     - +12.985 ns
     - +0.094 ns
   * - global_route
     - 48 s
     - +0.616 / 0 ns
     - +13.419 ns
     - +0.100 ns
   * - detail_route
     - 30 s
     - +0.605 / 0 ns
     - +13.480 ns
     - +0.092 ns
   * - finish and GDS
     - 5 s and 10 s
     - 
     - 
     - 

Hold is repaired at ss and ff together with 0.1 ns beyond the SDC's uncertainty, at the tree
and again on the global routes. Recovery at ss keeps 3.33 ns and removal at ff 0.10 ns on the
routed wires, through the reset tree that placement's repair built.

Global routing first ran with the capacity cuts of 0.6, 0.45, 0.2 and 0.15 on met1 to met4
that shorten detailed routing on other sky130 blocks. It left 4,260 routing cell edges over the
cut capacity and setup 0.091 ns short at ss, on the floor pass sums of quarter 0::

    u_floor_pass.g_quarter[0].pair_sum_q[15]$_DFF_P_/D   14.24   14.33   -0.09 (VIOLATED)

With 0.45, 0.35, 0.15 and 0.1 about 700 edges exceed the cut capacity and none exceeds
the real one, and a timing repair on the global routes, with the routes of moved cells
redone, leaves the slack above. The detailed router then needed five passes, from 3,301
markers to none, and never neared its cap of 40.

The banks' LEF has no antenna values, so the stage reads a run-time copy that gives each of
the 57 inputs 0.06 um2 of gate and moves the banks onto it. Repair at a 30% margin found 137
nets, placed 48 diodes and 30 repeaters, and left no net over a rule on the global or the
detailed routes.

Three runs of ``signoff run --only slack,electrical,clocks`` followed. Slack and clocks passed
each time, and electrical passed on the third:

.. list-table::
   :header-rows: 1

   * - run
     - electrical failures
     - cause and fix
   * - so-1
     - 46 clock gate ``SCE`` pins up to 4.476 ns of slew at ss, 28 ports without a buffer
     - ``test_mode`` and ``scan_en`` are held by case analysis in both modes, so no repair
       buffered them, and placement put no buffer on the ports. The tree stage now buffers
       every port and repairs the two test controls with the case analysis lifted.
   * - so-2
     - ``sts_valid`` without a buffer
     - setup repair hung a NAND straight on the port net. The nets between ports and their
       buffers are now kept as they are.
   * - so-3
     - none
     - all three checks pass, setup +0.633 ns and hold +0.086 ns

Not checked here: the rest of sign-off (routing, antenna, DRC, LVS, power and IR drop run in
the integrator's full run). The sign-off antenna check reads the banks' LEF from the
``[[macro]]`` entry, which still names the kit's copy without antenna values.
