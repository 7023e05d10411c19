r08: clock tree of clk
======================

``clk`` enters at the south pin in front of the centre channel. Two roots stand at the pin,
one for each side of the channel, and each drives the trunk up the centre channel and along
the middle band to the nodes of its side. The nodes stand on the middle band at four branch
lines, found from the bank columns: the west and east side channels, the centre channel and
the middle of the east end (549.9, 1119.9, 1689.6 and 2352.4 um in both outlines). From each
node a branch runs down its channel to a tap for the north strip and one for the south
strip, where the port 1 clock pins and capture registers sit. Roots and nodes are
``clkbuf_16`` on wires of double width and spacing on met3 and met4. Below the hand-built
part the tree builder makes the trees of the 36 clock gates and the eight strip taps first,
and then the trees of the four nodes, which balance the gated and strip branches against the
plain flip-flops of the middle band. ``pclk`` gets its own tree from its pin.

Two trials set this shape. With the gates and the nodes built in one call, the builder
balanced the gates' clock pins against the plain flip-flops and left out the time behind
the gates, so the gated flip-flops ended about 1 ns after the rest (4.78 ns at ss on the
placement estimate). The first hand trunk had four stages above the builder (root, spine,
node, tap), each 0.5 to 0.6 ns at ss under loads of 0.2 to 0.6 pF. Putting two roots at the
pin in place of one root and four spines took one stage and 0.4 ns off every path.

Three trees were then taken to detailed routing from the same base placement and judged by
``scripts/check_clock_tree`` on extracted wires, with the latest arrival at ss, OCV
derate included:

.. list-table::
   :header-rows: 1

   * - tree
     - ss latest / mean
     - ss skew
     - functional WNS
     - hold at ff
   * - builder alone from the pin, skew bound 0.15 ns
     - 4.449 / 4.211 ns
     - 0.425 ns
     - +0.551 ns
     - +0.106 ns
   * - hand trunk, builder skew bound 0.10 ns
     - 3.709 / 3.331 ns
     - 0.716 ns
     - +0.729 ns
     - +0.087 ns
   * - hand trunk, builder unbounded (kept)
     - 3.330 / 3.062 ns
     - 0.770 ns
     - +0.605 ns
     - +0.092 ns

With a skew bound the builder pads every branch up to its slowest one, which here are the
floor pass quarters' gated trees, three levels behind a gate, and the timing repair after
the tree is then free to lengthen the tree too. The builder alone put every flip-flop over
3.5 ns at ss. The hand trunk with a bounded builder came closer but still left 3,333 sinks
over the limit. Without a bound the builder spends the spread on data paths, the spread
stays under a tenth of the period, and the latest flip-flop stands 0.17 ns under the limit,
so the tree is kept unbounded and needs no option beyond OpenROAD's.

.. list-table::
   :header-rows: 1

   * - base, routed
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - latest flip-flop or bank pin
     - 3.330 ns
     - 1.921 ns
     - 1.323 ns
   * - skew over flip-flops and bank pins
     - 0.770 ns
     - 0.438 ns
     - 0.301 ns

The latest sink is ``g_bank[5].u_cir_bank.read_data1[20]``, a capture register in the
south strip. The earliest are bank ``clk1`` pins, which the builder clocks early for the
read paths into the strips. No flip-flop stands within 100 um of a die corner outside the
outer strips.

Before routing, a session with one corner loaded estimates the clock nets 0.3 to 0.4 ns
slower than the flow's own session, which prices them on met3 and met4. The extracted
routes agreed with the flow's session to 10 ps, so the clock check reads the routed layout.
Its failing case is ``make check-clock-tree-faults``, which puts twelve delay cells in front
of one flip-flop and a flip-flop into the north-east corner of the base tree, and passes
only when the check exits 1 with the insertion delay, skew and corner failures.
