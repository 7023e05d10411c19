Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again by a second reading of the plan and the
requirements. Each row below is a case that failed in the plan as it stood,
with the fix that the plan and the specification (:doc:`interface`) now
carry and the test or run that covers it. Testbench runs are named by their
plusargs. Each fault in the last column is a deliberate test bug that puts
its case back into the RTL. The fault check of the sign-off command plants
it in a copy of the project and expects the covering run to fail. The
cases that only the layout can show name the check that shows them
instead.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - DR-1
     - 64 groups, 8 per subset, direct path at 31 on I and Q: the coherent
       sum's magnitude reaches 95,232 (worst case 393,216) and wraps a
       16-bit store, so the peak and candidates land on wrong taps with a
       normal status.
     - high
     - The coherent sum is divided by 8 before the magnitude (at most
       49,152); floors and peak use the same scale.
     - bench ``test=fullscale``
     - ``dr1_unscaled_sum``
   * - DR-2
     - Peak at tap 110, first path at tap 30: a 16-entry envelope wraps at
       distance 64 and rejects the true path.
     - high
     - TAPS/4 envelope entries, one for every 4 taps of distance.
     - bench ``test=search``
     - ``dr2_short_envelope``
   * - DR-3
     - At 96 taps a fixed 32-tap bank map sends lanes 0 and 1 to bank 0 in
       one cycle and leaves banks 3 and 7 empty.
     - medium
     - Q = TAPS/4 taps per bank at ``{subset, tap - Qq}``; the floor pass
       takes TAPS cycles.
     - ``make -f tb/bench.mk bench-taps128`` (the block is built at 96)
     - ``dr3_fixed_bank_map``
   * - DR-4
     - Peak at 70, true path at 30, nine local maxima between 41 and 69:
       keeping the eight nearest the peak reports the path 14 taps late.
     - medium
     - The eight earliest qualifying taps are kept.
     - bench ``test=search``
     - ``dr4_nearest_candidates``
   * - DR-5
     - The cycle table gave the verifier both ports, the memory section
       port 1 only, which cuts the latency margin from 80 to 48 cycles.
     - low
     - The verifier reads both ports; the APB wait bound of 140 cycles
       holds.
     - bench ``test=search`` (eight candidates, all rejected), figure
       ``result_latency_cycles``
     - ``dr5_port1_verifier``
   * - DR-6
     - With ``res_ready`` low and back-to-back 4-group packets, a set is
       handed over while the search still holds the other, and a first
       dump overwrites a set under search.
     - high
     - Hand over only when the search has released the other set; a packet
       that starts with no free set is dropped whole, counted and flagged.
     - bench ``test=backpressure``
     - ``dr6_early_handover``
   * - DR-7
     - A core reset after a header and one polarity byte: the next byte is
       taken as a header and the stream never realigns.
     - high
     - ``sts_head`` marks headers; after a reset or a framing error bytes
       are dropped until a first-group header and the next result says so.
     - bench ``test=resets``
     - ``dr7_no_header_hunt``
   * - DR-8
     - ``presetn`` falls after the core captured a write request and
       clears its address and data; a core reset shorter than a ``pclk``
       period is missed and ``apb_pready`` stays low.
     - high
     - The handshake's address, data and direction registers have no
       reset; the APB side starts no transfer until the acknowledge is low;
       its view of the core reset is set asynchronously.
     - bench ``test=registers``
     - ``dr8_sampled_core_reset``
   * - DR-9
     - The banks' address and mask pins carry a 40 ps transition limit that
       no sky130hd cell meets at ss, on up to 160 pins.
     - high
     - Every bank input is driven straight from a register beside the
       pins, its slew budgeted in the SDC, and the pins are listed as macro
       pins whose limit no cell meets.
     - sign-off electrical check at ss
     - sign-off electrical check at ss on the bank address and mask pins,
       listed as macro pins
   * - DR-10
     - With symmetric columns the east end holds 58 to 76% local density in
       the smaller outline while a west margin stays empty.
     - high
     - Columns start about 30 um from the west edge, the centre channel is
       about 120 um and the east end about 230 um; each column's part of
       the floor pass lies beside it.
     - placement of both outlines (run r07), with region densities from
       the floorplan check
     - region densities of the floorplan check (``make check-floorplan``)
   * - DR-11
     - The bank LEF obstructs met4 over 97% of its area, so met4 straps
       cannot cross the banks.
     - low
     - Only met5 crosses a bank, dropped by via4 onto its met4 stripes at
       its edges.
     - sign-off grid and IR checks
     - sign-off grid and IR checks
   * - R2-1
     - After a core reset, or a packet that the demodulator misses, bytes
       and samples are paired only by order, so every later packet is
       correlated with another packet's STS.
     - high
     - A packet's first header comes no earlier than its start beat; at a
       start, bytes queued before it that no earlier packet still needs are
       discarded up to the packet's first header; bytes outside a packet
       are discarded.
     - bench ``test=resets``
     - ``r2_1_stale_bytes_kept``
   * - R2-2
     - ``smp_valid`` falls after the last STS sample, the last 16 windows
       never complete, and the next packet's beats finish them.
     - high
     - The delay line shifts every cycle and a beat with ``smp_valid`` low
       enters as zeros.
     - bench ``test=stream``
     - ``r2_2_valid_beats_only``
   * - R2-3
     - ``sts_valid`` low for 150 cycles in mid-packet: pulses fall due
       without polarities and a wrong first path leaves with no flag.
     - high
     - A group whose bytes come too late ends the packet with status
       UNDERRUN.
     - bench ``test=stream``
     - ``r2_3_no_underrun``
   * - R2-4
     - The asynchronously set core-reset flag changes inside the APB state
       logic and can give ready without error for a lost write.
     - high
     - The flag passes through two ``pclk`` flip-flops before any APB
       logic; the core's request synchronizer resets to 1.
     - bench ``test=resets``
     - ``r2_4_request_sync_reset_low``
   * - R2-5
     - A CIR readback spans a set release and mixes two packets with no
       error.
     - medium
     - SETn carries the packet number and a complete flag, updated before
       the set's first write; software reads them before and after.
     - bench ``test=readback``
     - ``r2_5_late_set_status``

Three faults put back only part of their case. DR-3's fixed map of 32
taps a bank is the correct map at 128 taps, so its fault fixes the map
at the built size of 24 taps a bank, where the bench at 128 taps catches
it. DR-8's fault restores only the missed short core reset. A cleared
address or data register names the read-only identification register in
this register map, so that half of the case passed the bench as a fault
and has no entry. R2-4's fault restores only the request synchronizer's
reset value. The flag read without its synchronizer is a metastability
hazard that a zero-delay simulation cannot show, and the sign-off
crossing check lists that path with its reason rather than proving it, so
no test shows that half of the case.

Late change 1: saturation flag
------------------------------

The saturation flag of release 1.1 was reviewed against the requirements
and the plan's late-change section before the ECO was built. Each row is a
case that failed in the plan as first written, with the fix that the patch,
the ECO script and the specification carried. The flag is part of the RTL
from release 1.3. The first two faults are patches of the RTL, the third a
build step that moves one clip register's clock pin onto a tap-array clock
gate's output in each layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - L1-1
     - A lane's clip register on a tap-array leaf below its clock gate misses
       a clip that happens only in the last group's dump, when the gate is
       closed. A flag on a search leaf misses its clear, and a queue bit on a
       verifier leaf keeps its old value. Scan shift and timing pass, since
       ``test_mode`` opens every gate.
     - high
     - Each new flip-flop is clocked from an ungated leaf that already
       clocks its own unit, traced to the clock port through buffers alone.
     - bench ``test=saturation`` (lone packets whose only clip is in the
       last group's dump, results held in a full queue) on the RTL
       and, in the sign-off gate simulation, on each final netlist;
       equivalence of each final netlist with the RTL
     - ``l1_clip_on_gated_leaf``, ``l1_wrong_set_flag``,
       ``l1_flag_kept_at_accept``
   * - L1-2
     - The ECO script runs after the release's timing ECO stage, so the new
       scan hops between neighbours and the short flag paths get no hold
       repair and can go negative at ff.
     - medium
     - The timing ECO stage runs once more on each ECO database, with
       delay cells alone, new cells alone placed and the 0.1 ns margin.
     - sign-off hold at ff in both modes on both layouts, and the
       endpoint counts before and after in the ECO's record
     - none, a layout property
   * - L1-3
     - The plan gave 33 full-scale groups as the boundary. 32 groups of
       +1024 reach 32,768 and clip, 32 of -1024 end at -32,768 and do not,
       33 of -1024 clip, so a test written from "33 or more" expects no flag
       in the first case.
     - low
     - Both boundaries are stated in the specification.
     - bench ``test=saturation`` at 31 and 32 groups of +1024 and at 32 and
       33 groups of -1024
     - none
   * - L1-4
     - With no other change, software cannot tell a release 1.1 block from a
       release 1.0 block, which returns 0 in bit 55 for a clipped packet.
     - low
     - The ID register's version field becomes 0x02.
     - bench ``test=registers`` and ``test=saturation`` read 0x02;
       equivalence of each final netlist with the RTL
     - none
   * - L2-1
     - A slew rule on the trunk would need a root and two repeaters on the
       383 fF arm (about 0.37 + 0.42 + 0.42 ns against 0.54 ns for one
       root), which moves the far node to about 1.75 ns and the latest sink
       to about 3.4 ns.
     - high
     - One driving stage for each arm, arms of at most six nodes (three
       in the east end) from roots at the pin, double spacing on the tree
       above the leaves, and a stage budget of the latest path in the
       plan (section Clock tree) before the build.
     - the clock tree check's latest sink at ss on both layouts
       (limit 3.0 ns); the release 1.2 record's stage table
     - none
   * - L2-2
     - On a repeated trunk the sinks at the root arrive at about 0.45 ns
       and the far east node at about 1.29 ns, so the skew is at least
       0.84 ns.
     - high
     - Every node is two stages from the port (port, root, node), and the
       sinks beside the clock pin hang on a node like all others.
     - the clock tree check's skew at ss on both layouts (limit
       0.5 ns) and its structural item; node arrivals in the release 1.2
       record
     - none
   * - L2-3
     - A clone driving two levels below it still sets the common arrival,
       so the other branches keep their padding and most of the clock
       power.
     - medium
     - Each gate is split into clones of about 100 sinks, each driving one
       level of leaves, so no branch is deeper than another; early
       branches are slowed by smaller drivers, which also saves power.
     - sign-off's ``clock_power_mw`` goal on both configurations; the
       record's cells by level; equivalence of the clones
     - ``l2_clone_enable_swapped`` (sign-off equivalence),
       ``l2_clone_test_enable_low`` (the project's scan shift check)
   * - L2-4
     - The port budgets count from the tree's mean register arrival, which
       moves with a shorter tree; kept at the old figure or moved silently,
       the chip's tree and the neighbours' budgets lose the shift.
     - medium
     - The constraints keep taking the reference from the built tree, the
       integration notes give release 1.2's earliest, mean and latest
       insertion at each corner, and the hand-off views carry them.
     - sign-off's clock, port budget and constraint checks on both
       layouts; :doc:`integration`
     - none

No fault stands for L1-2 to L1-4. A hold miss is a layout property that
the sign-off timing check shows on the layout itself, and a boundary or
version put back in a copy of the patch was seen to fail the saturation
run while the bench was written, but is not kept as a fault entry. The
core reset's clear of the flags cannot be seen at the ports, since every
result comes from a packet accepted after the reset and acceptance clears
the flag as well, so no test shows that clear.

The clone faults plant their case in the final DEF and netlist of each
layout. A clone whose enable comes from a neighbouring gate clocks its
registers with the wrong enable, which sign-off's equivalence check proves
different. A clone whose test enable is tied low stops its registers during
scan shift. Sign-off proves equivalence with ``scan_en`` and ``test_mode``
low and traces no chain, so only the project's scan shift check sees that
fault. Both were caught in the release runs r29 and r30, on both ECO
configurations. The project's own equivalence runs merge the clones into
their gates for the checker, and that merge refuses both faults as well
(``make check-gate-clone-merge-faults``). No fault stands for L2-1, L2-2 and L2-4, which are properties of the
built tree and its constraints that the checks above measure on every
layout.

Late change 3: result latency behind another search
---------------------------------------------------

The repair of release 1.3 was checked against the requirements and the
plan's cycle budget before the layouts were built. Each row is a case that
failed in the plan or the bench as they stood, with its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 26 17 14

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - L3-1
     - THRESH 0, every ENV byte 0xff, uniform samples: a one-group packet
       that starts on the beat after the last pulse of a packet of 2 or 16
       groups waits for that packet's whole search and then runs its own.
       Its result comes 530 cycles after its last pulse at 96 taps and 671
       at 128, with the queue empty. The cycle budget counted only a
       packet's own search.
     - high
     - The floor pass and the verifier read only the subset pairs that
       received a group, and the candidate search tests two taps a cycle.
       The cycle budget counts the wait behind a full search: 415 cycles
       at 128 taps, 330 at 96.
     - bench ``test=backtoback`` at 96 taps in sign-off, and at 128 taps
       by ``make -f tb/bench.mk bench-taps128``
     - ``l3_serial_search``
   * - L3-2
     - The bench held a result to 480 cycles only when it met an idle port
       and a free search side, and bounded a result that waited behind
       another search from the previous result instead (up to about 960
       cycles), so the figure and every run passed on the case of L3-1.
     - high
     - Every normal result is held to 480 cycles from its own last pulse
       beat, less only the cycles in which two results wait in the queue,
       and counts in the figure.
     - every bench run; ``test=backtoback`` fails on the release 1.2 RTL
       (506 cycles at 96 taps, 671 at 128)
     - ``l3_serial_search``
   * - L3-3
     - The repair and the flag in the RTL grow the scan netlist by 1.9%,
       so in the release 1.2 outline the floorplan's estimate puts the
       smaller outline at 48.1% against 47.1% and the base at 40.8%.
     - medium
     - The outline is derived again from the new netlist by the plan's
       rule: 2,556 x 1,278 um and 2,556 x 1,180.08 um, within the
       specification's die areas.
     - the floorplan's own stop, the routed floorplan check and sign-off's
       die area goals on both outlines
     - ``make check-outline-fault``

An entry that the ports cannot place exactly, a result that enters behind
a result held by ``res_ready``, is counted at its earliest possible cycle,
so under long back-pressure a late result can pass the check of L3-2.
