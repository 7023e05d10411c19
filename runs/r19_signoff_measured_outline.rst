r19: whole sign-off runs of the measured outline
================================================

The layouts of r18 (base 2,544 x 1,272 um, smaller outline 2,544 x
1,174.08 um) were run through the whole sign-off command at commit
``2c3274e``, both outlines side by side with 6 cores each, with
``--record`` because the outline had moved the recorded figures. The
smaller outline's configuration now also holds its ports and their order
on every edge to the routed base (``[frozen]``)::

    SIGNOFF PASS sts_fpv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sts_fpv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       2 of 2 items passed, 656 s

``record`` is not applicable in a run that writes the figures; they are in
``runs/signoff.csv`` as of this run. Each run took about 50 minutes, with
DRC (49 to 50 minutes) and LVS (31 to 38 minutes) the longest checks.

.. list-table::
   :header-rows: 1

   * - figure
     - base r17
     - base r19
     - smaller r17
     - smaller r19
   * - setup slack, func at ss
     - +0.907 ns
     - +0.600 ns
     - +0.149 ns
     - +0.516 ns
   * - hold slack at ff
     - +0.098 ns
     - +0.067 ns
     - +0.087 ns
     - +0.092 ns
   * - setup slack, shift at ss
     - +14.577 ns
     - +14.147 ns
     - +12.798 ns
     - +13.309 ns
   * - cell area (sign-off's count)
     - 628,436 um2
     - 639,328 um2
     - 654,032 um2
     - 634,711 um2
   * - wire length
     - 2.658 m
     - 2.716 m
     - 3.034 m
     - 2.825 m
   * - power, workload at tt
     - 118.5 mW
     - 119.4 mW
     - 122.7 mW
     - 121.2 mW

Before these runs, a whole run of the base on the same layout from a second
checkout of the same commits also passed, without the lock comparison
(that checkout had no locked limits beside it); its smaller-outline run was
stopped unfinished to free the cores for this one.
