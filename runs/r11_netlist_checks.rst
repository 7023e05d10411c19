r11: scan shift and reset on the final netlists
===============================================

The sign-off command neither traces the scan chains nor looks for unknown
outputs after reset, so two checks of the project's own run the final netlist
of each outline in the simulator (``make check-netlist``). Both use the kit's
cell models in four states from an unknown start, with 1 ns from clock to
output on every flip-flop and latch and a zero-delay clock tree, and the
testbench's bank model.

The scan check holds ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn``
high, runs ``clk`` and ``pclk`` in phase at 40 ns and pushes a 16-bit
pseudo-random sequence of its own into each ``scan_in[i]`` for 3,214 cycles,
twice the longest chain and 64 more. A chain's measured length is the one lag
at which ``scan_out[i]`` repeats its own ``scan_in[i]`` without an unknown bit
from the moment it is full to the end of the run. The expected length is the
chain's flop count in the stitching log. Every chain of both outlines measured
exactly that:

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - base, measured
     - 1,575
     - 1,575
     - 1,575
     - 1,575
     - 1,575
     - 1,575
     - 1,575
     - 1,575
   * - smaller outline, measured
     - 1,575
     - 1,575
     - 1,575
     - 1,575
     - 1,575
     - 1,575
     - 1,575
     - 1,575

The chain that crosses to ``pclk`` and back (chain 3 in the base, chain 4 in
the smaller outline) holds the two lockup latches and measured 1,575 like the
others. A latch is open while its launching clock is low, so it passes each
bit on within the cycle and adds no stage.

The reset check starts with all four control outputs unknown, holds ``rst_n``
and ``presetn`` low for 16 ``pclk`` cycles with both clocks at their
functional rates, releases them, idles for 400 ``clk`` cycles with every input
low (``res_ready`` included, so that a queue entry which starts unknown keeps
its value) and reads the ID register. Both outlines printed the same lines::

    reset_x_tb: at start sts_ready x, res_valid x, apb_pready x, apb_pslverr x
    reset_x_tb: controls unknown at 0, 0, 0, 0 edges (sts_ready, res_valid, apb_pready, apb_pslverr)
    reset_x_tb: ID read 46500160, apb_pslverr 0, after 5 wait cycles
    check_reset_x: pass no control output unknown after reset, ID read known

Each check was seen to fail on a copy of the base netlist with one planted
fault. Swapping the shift inputs of flops 501 and 601 of chain 3
(``u_delay_line.beats[374]`` and ``beats[253]``) closes the 100 flops between
them into a loop, and only that chain failed::

    check_scan_shift: FAIL chain 3 length 1475 (expected 1575)
    check_scan_shift: 7 passed, 1 failed

Tying the reset pin of ``u_res_queue.res_valid`` high left ``res_valid``
unknown through the reset and at 639 clock edges after it::

    reset_x_tb: FAIL sts_ready 0, res_valid x in core reset at 310.0 ns
    reset_x_tb: FAIL res_valid is x after reset at 318.5 ns

The whole of ``make check-netlist`` took 20 s. Each scan run took about 3 s
and each reset run under 2 s, compilation included.

Not checked here: capture cycles (``scan_en`` low in test mode), shift with
the cells' delays or the routed clock skew, ``res_data`` with a result in the
queue, and any register but ID. The planted faults were run on the base alone.
The scan check reads its expected lengths from the stitching log beside the
netlist, so both must come from the same flow run.
