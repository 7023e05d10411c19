r05: placement density 0.70 in the smaller outline
==================================================

The spill of tap cells into the centre channel (r04) suggested that the target density of
0.60 pushed the tap array out of the middle band. The smaller outline, the denser of the
two, was placed again at 0.70 with everything else unchanged.

The spill shrank little: quarters 1 and 2 still reached up and down the centre channel.
Slack fell and the shift paths lost half a nanosecond, while congestion eased.

.. list-table::
   :header-rows: 1

   * - density
     - functional WNS
     - shift WNS
     - middle band density
     - cells over routing capacity
   * - 0.60
     - +0.323 ns
     - +14.536 ns
     - 55.7%
     - 163
   * - 0.70
     - +0.018 ns
     - +13.752 ns
     - 60.2%
     - 94

The density stays at 0.60. The congestion figure counts cells over the adjusted capacity,
all of which still had free tracks, so it is the weaker argument until a global route with
the clock tree is run.
