r23: clock tree trials on the smaller outline
=============================================

Timed with the sign-off parasitics (maximum RC at ss) and the SDC's 5% OCV,
the latest clock sink of the smaller outline is reached at 3.495 ns, 5 ps
inside the 3.5 ns limit, and the base's at 3.260 ns (``make
check-clock-tree`` at commit 0e5dbf0 on the layouts of r22). The latest
sinks are strip flip-flops in the north-east corner (``u_sts_rx.fill``,
``u_delay_line.marks``) under ``clock_tap_3_north``. Their clock path at ss,
with the sign-off parasitics::

     2    0.021    0.111    0.076   12.095 ^ clk (in)
     2    0.383    0.585    0.543   12.638 ^ clock_root_east/X (sky130_fd_sc_hd__clkbuf_16)
     6    0.103    0.184    0.622   13.260 ^ clock_node_3/X (sky130_fd_sc_hd__clkbuf_16)
     7    0.082    0.151    0.333   13.594 ^ clkbuf_leaf_1_clock_node_3_out/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.032    0.084    0.266   13.860 ^ clkbuf_1_1__f_clock_node_3_out/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.047    0.103    0.252   14.112 ^ clkbuf_leaf_4_clock_node_3_out/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.048    0.104    0.261   14.373 ^ clock_tap_3_north/X (sky130_fd_sc_hd__clkbuf_16)
    11    0.252    0.390    0.469   14.842 ^ clkbuf_0_clock_tap_3_north_out/X (sky130_fd_sc_hd__clkbuf_16)
    19    0.064    0.125    0.334   15.176 ^ clkbuf_leaf_5_clock_tap_3_north_out/X (sky130_fd_sc_hd__buf_16)

Two causes were read from it. The east root drives 383 fF and passes a
0.585 ns slew to node 3, and the tree builder puts three levels between
the node and the tap to balance the strip against the node's other sinks.
Those sinks include the clock gates, whose own branches take 1.73 ns from
the node (the gate and four levels below it).

Two changes to ``flow/cts.tcl`` were tried from the placed smaller outline
of r22, through the clock-tree stage alone on 4 threads (the changes are in
``r23_tree_trials.diff``, each applied on its own to commit 0e5dbf0). Both
are judged by the flow's estimate after the tree, with placement wires and
the same SDC.

.. list-table::
   :header-rows: 1

   * - tree
     - earliest sink
     - latest sink
     - spread
     - buffers below the nodes
   * - as built (r22)
     - 2.06 ns
     - 3.27 ns
     - 1.21 ns
     - 350
   * - A: one root for each branch line
     - 2.13 ns
     - 3.35 ns
     - 1.22 ns
     - 350
   * - B: A, and the middle band on a band buffer beside each node, so
       that the taps hang on the node directly
     - 1.30 ns
     - 3.69 ns
     - 2.39 ns
     - 293

A gained nothing: the root of branch line 3 alone still drives 391 fF,
since nearly all of the east root's load was the wire to node 3, and the
clock port now drives four roots. In B the strips came 0.8 ns earlier and
the middle band 0.4 ns later, because its trees were balanced against the
gated branches one stage further down. Neither was routed.

At ss each stage costs 0.25 to 0.6 ns with these loads, and the gated
branches set the point that every other branch is balanced to. Only a
shallower tree below the clock gates would shorten the latest path, and
that moves the balance of every path in the block. The tree was left as
built and the margin stands, as the plan says in section Clock tree. Not
run: a routed build of either trial, and any trial on the base, whose
latest sink has 0.24 ns in hand.
