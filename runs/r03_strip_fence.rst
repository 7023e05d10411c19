r03: rows for port 1's capture logic
====================================

Port 1's ``dout1`` pins face the core edge and drive at most 27.6 fF. The plan leaves a
strip of about 20 um of rows there for the capture registers. In the first placements of
netlist A the strips held no rows at all, so the capture logic sat in the middle band,
400 um away, and repair left 54 bank outputs over their capacitance limit.

``cut_rows`` removes the rows under a bank and its keep-out, but it also drops a stack of
rows shorter than about 13 um between a keep-out and the core edge. A trial with one bank
showed it: with a 10 um keep-out the three rows below a bank 20 um from the edge vanished,
and with a 5 um keep-out they stayed. The floorplan now splits the rows itself around each
bank and its 10 um keep-out, and rounds each bank's edge away from the core edge, so every
strip keeps at least three rows.

A fence for the capture cells in the strips was tried next. With the rows in place the
placer puts the capture cells there unaided, and the fence only cost slack and routing room,
so it was dropped. The floorplan check now fails if a ``dout1`` load lies outside its strip.

.. list-table::
   :header-rows: 1

   * - netlist C, derived outline
     - dout1 pins over 27.6 fF
     - functional WNS, base / smaller
     - cells over routing capacity, base / smaller
   * - rows and fence
     - 0
     - +0.144 / +0.109 ns
     - 40 / 218
   * - rows only
     - 0
     - +0.254 / +0.323 ns
     - 31 / 163

The worst address or mask transition at a bank is 0.097 ns in both outlines, within the
0.10 ns budget of the flow's bank view. Neither figure has been checked after routing.
