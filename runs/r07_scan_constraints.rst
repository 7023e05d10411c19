r07: functional scan constraints and padded reads
=================================================

Two changes came in after r04. The functional SDC gives the scan ports a
budget of half a core cycle and bounds the hop from each lockup latch into
the other clock by a maximum delay, so every endpoint is timed in ``func``
without the lockup hops showing as misses. The RTL's shadow, envelope and
register reads were padded to every index value, which added about 300
cells (38,948 to 39,251) and removed the unknowns that the 96-tap arrays
left in the RTL's reference.

Before, r04 reported the functional slack with the shift paths taken out,
and all endpoints at -2.512 ns (base). After, every functional endpoint is
timed and positive:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - smaller
   * - functional WNS, TNS (all endpoints)
     - +0.384 ns, 0
     - +0.087 ns, 0
   * - shift WNS
     - +16.253 ns
     - +15.364 ns
   * - hold WNS at ff
     - +0.077 ns
     - +0.021 ns
   * - utilization
     - 39.9%
     - 46.9%
   * - cells over routing capacity
     - 20
     - 365

The placed base netlist was proved equal to the RTL with scan held off in
21 s. The smaller outline's routing estimate rose from 163 to 365 cells over
the adjusted capacity, every one still with free tracks; global routing of
that outline has not been run yet.
