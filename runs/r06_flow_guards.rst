r06: the flow's stops
=====================

The flow must stop on a constraint that matches nothing, an unconstrained endpoint, an
illegal bank placement and an unconnected supply. Each stop was seen once on netlist C,
from a copy of a stage script or constraint file with one fault, in a scratch folder.

.. list-table::
   :header-rows: 1

   * - fault
     - stage
     - what stopped it
   * - ``set_false_path -to [get_pins u_nosuch_unit.state_reg/D]`` added to the functional SDC
     - floorplan
     - ``constraints that match nothing``, with the pin that was not found
   * - ``set_max_delay`` from ``nosuch_cell*`` added to the functional SDC
     - floorplan
     - ``constraints that match nothing``, with the instance and the empty exception
   * - output delays of ``res_valid`` and ``res_data`` removed from the functional SDC
     - global_place
     - 65 unconstrained endpoints, then ``mode func has unconstrained endpoints or
       unclocked registers``
   * - west margin set to -20 um
     - floorplan
     - ``place_macro`` refused bank 0 outside the core
   * - side channels set to -100 um
     - floorplan
     - ``place_macro`` refused bank 1 over bank 0
   * - one tap cell's ``VPWR`` disconnected after the grid
     - pdn
     - ``1 unconnected supply pins, first _29073_/VPWR``
   * - the banks' ``vccd1`` and ``vssd1`` left out of the global connections
     - pdn
     - the grid generator found the banks unconnected and had no bank grid to join

Every case ended the stage with exit code 1. The floorplan check's own failing case is
``make check-floorplan-faults``, which plants a turned bank, a high west pin, a tap cell in a
keep-out, a broken chain and a signal layer range up to met5, and passes only when the check reports
each of them and exits 1.
