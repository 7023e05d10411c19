Benitoite-FPD plan
==================

Benitoite-FPD (``sts_fpv``) is the STS first-path verifier of the UWB
secure-ranging transceiver. It sits between the demodulator and the ranging
controller, correlates each packet's scrambled timestamp sequence (STS)
against the received chip samples, builds one channel impulse response (CIR)
for each of eight key-derived subsets, finds the first path, checks it for
consistency and sends a 64-bit result to the controller. It is closed in
sky130 with the sky130hd cells and eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
banks at 83.2 MHz, and closed a second time from the same frozen netlist in
an outline that is shorter at the north.

What is seen at the ports and registers is specified in
:doc:`interface`. This document is the implementation plan: the data flow
and its pipeline, the memories, the clocks, the floorplan, the power grid
and the clock tree, with the main sizes and margins derived.

Targets
-------

The targets are the specification's and hold for both outlines.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock ``clk``
     - 12.019 ns (83.2 MHz) at ss, 1.60 V, 100 C with 5% OCV, 0.36 ns
       setup and 0.05 ns hold uncertainty; hold also at ff
   * - APB clock ``pclk``
     - 20 ns, asynchronous to ``clk``, 0.6 ns setup uncertainty
   * - modes
     - ``func``, and ``shift`` at 25 MHz on both clocks in eight chains
   * - port budgets
     - 5.0 ns in on ``smp_``, 5.4 ns in and out on ``sts_``, 6.6 ns on
       ``res_``, 8.0 ns on ``apb_`` (``pclk``), 10 ns on every port in
       ``shift``; driver ``sky130_fd_sc_hd__buf_4``, load 20 fF
   * - insertion delay
     - at most 3.5 ns on ``clk`` at every flip-flop and bank pin, every
       corner
   * - outline
     - 2:1, long side north, 40% utilization (base); the next stepping
       gives up a north band of 15% of the base's free area (47%)
   * - layers
     - signals on met1 to met4, met5 is the chip's power grid
   * - static IR drop
     - at most 3% per rail with 4 mW for each bank
   * - result latency
     - at most 480 cycles from the beat of the last pulse to ``res_valid``

Size
----

The tap count sets most of the size. The first synthesis of the whole
RTL (slow corner, every register kept, before scan) gave these counts:

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - flip-flops
     - standard-cell area (um2)
   * - 128
     - 46,149
     - 15,017
     - 541,000
   * - 96
     - 39,361
     - 12,540
     - 454,100

Each step of 8 taps moves the count by about 1,700 cells. The plan's
estimate of 38,000 lies below the accepted range, and 96 taps comes
nearest to it, so the block is built with ``TAPS = 96`` (``Q = 24`` taps a
bank, a delay line of 17 beats). The search side came out larger than
planned (about 14,600 cells against 10,400), mostly the floor pass's
pipelines and the stored magnitudes.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``e0ac507`` ("Fetch the pair floors a stage
ahead of their adder in the floor pass"), which repairs the result latency
of a packet that waits behind another search and holds the saturation
flag. Both outlines of release 1.3 are built from it. Frozen with it:

- ``TAPS = 96``; the synthesized netlist of 39,775 cells and 12,814
  flip-flops, from which both outlines are built;
- the outline (section Outline): the base at 2,556 x 1,278 um and the
  smaller outline 97.92 um lower, derived from this netlist by the same
  rule as the first outline.

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit and in ``runs/``, and the
continuous-integration run checks coverage (90% of lines and branches)
besides the bench and mutants. Coverage at the freeze: 99.7% of lines and
98.5% of branches (sign-off coverage check of run r31).

Data flow
---------

The west port delivers one beat of six chips in every cycle. A beat enters
an input register and then a delay line of ``ceil((TAPS+4)/6)`` beat
registers (22 at 128 taps, 132 chips), which shifts every cycle. Pulses lie
eight chips apart, so a pulse's chip falls on lane 0, 2 or 4, and three
pulses complete their windows in every four beats. The start mark travels
with its beat, so the pulse sequencer works in sample time: when pulse p's
beat reaches the end of the delay line, the whole window of chips 8p to
8p+TAPS-1 is held, at offsets of 0, 2 or 4 chips from the oldest beat.

The north port feeds a 16-byte queue. The sequencer reads a group's header
and four polarity bytes ahead of use, checks the framing, and broadcasts
each pulse's polarity, lane and group-start to the tap array. The broadcast
is registered once for every eight taps, since one register a quarter left
the tap adders 1.6 ns short in the synthesis estimate, and the sequencer
reads the start mark two beats ahead of the oldest beat to make up for the
stages.

Each tap selects its chip by the lane (a 3:1 multiplexer on 6-bit I and Q),
adds or subtracts it into 12-bit I and Q accumulators, and loads instead of
adding on the first pulse of a group. After the 32nd pulse the accumulators
move into a shadow pair in one cycle. Each quarter's shadow unloads one tap
per cycle into that quarter's dump lane, which reads the old CIR word on
port 1, captures it at the rising edge after the falling edge that delivers
it, adds with saturation in the next cycle and writes from a register on
port 0. A lane touches an address once per dump and the next dump starts no
sooner than 42 cycles later, so a lane pipeline shorter than 32 cycles has
no read-after-write hazard.

At the end of a packet the set is handed to the search side when that side
has released the other set. For each offset the floor pass reads one
subset pair on both ports of the set's four banks a cycle, and only the
pairs in which a subset received a group, so it takes Q cycles for each
used pair (TAPS cycles with all four). It forms the subset and combined
magnitudes, the floor sums and the peak, and keeps every tap's combined
magnitude in registers beside its column, written and shifted two taps at
a time. It then forms the threshold products, scans the stored taps two a
cycle from the last tap down, keeps the eight earliest candidates, and
verifies them earliest first with one bank read for each used pair. The
result enters a two-entry queue, and the set is released.

Cycle budget
~~~~~~~~~~~~

Result latency is counted from the beat that carries the last pulse's chip
to ``res_valid``. The search side takes one set at a time, so the worst
case is a packet whose search waits behind the whole search of the packet
before it. The shortest packet waits longest: one group lasts about 42
beats, and a packet with one used pair has the shortest floor pass and
verifier of its own. A packet's own path, at 128 taps with all four pairs
used and eight candidates rejected, as the simulator measures it:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last window completes (``ceil((TAPS+4)/6) - 1`` beats), select and
       add
     - 24
   * - last dump, 32 taps per lane, with the lane's pipeline
     - 38
   * - search from the hand-over to the result's entry: the floor pass (Q
       cycles for each used pair, with its pipeline), the threshold
       products, the candidate search (two stored taps a cycle) and the
       verifier (8 candidates of one read for each used pair)
     - 256
   * - ``res_valid`` after the entry
     - 1
   * - total
     - 319

The search takes about 1.5 cycles a tap and 64 more (208 cycles at 96
taps), and 136 cycles with one used pair (112 at 96 taps). A one-group
packet that starts on the beat after the last pulse of a packet with all
four pairs gets its result 415 cycles after its last pulse at 128 taps and
330 at 96 taps, against the limit of 480.

The testbench measures these figures on the RTL. Its ``backtoback`` run
sends that pair with the longest searches (packets of 2 and of 16 groups
ahead of the one-group packet), its ``search`` run holds a packet with
eight rejected candidates to the total above (scaled to the tap count,
with four cycles for the last pulse's place in its beat), and every run
holds each result to 480 cycles.

Memories
--------

Set 0 is banks 0 to 3 and set 1 is banks 4 to 7. Bank q of a set holds taps
Qq to Qq+Q-1 (``Q = TAPS/4``) of all eight subsets at address
``{subset, tap - Qq}``, a 3-bit subset above a 5-bit offset, so below 128
taps the top 32-Q words of each subset's block are unused.
Port 0 (read-write) carries the lane's writes, half of the search reads and
APB readback; port 1 (read-only) carries the lane's reads and the other
half of the search reads. No port reads and writes one address in the same
cycle.

The banks have a typical view only. Their read data appears after the
falling edge, so every read is captured in a register beside the bank's
pins at the next rising edge, and every bank input is driven straight from
a register beside the pins. Figures that rest on the banks' typical view
are estimates.

Clocks, resets and modes
------------------------

``clk`` clocks the whole block except the APB slave. The APB slave runs on
``pclk`` and reaches the registers through a four-phase handshake with
two-flip-flop synchronizers, the address, data and direction held stable
while the request is high. These registers have no reset, so a write in
flight when ``presetn`` falls takes effect completely or not at all. The
APB side sees the core reset through a flag that is set asynchronously and
passes through two ``pclk`` flip-flops before any APB logic uses it, so a
core reset shorter than a ``pclk`` period still ends the transfer with an
error. The core's request synchronizer resets to 1, so a request left high
across a core reset is not taken as a new one.

Integrated clock gates (``sky130_fd_sc_hd__sdlclkp``) stop the tap array,
the shadows and the search registers between packets, with ``test_mode`` on
their test enable. ``test_mode`` also bypasses both reset synchronizers.

In ``shift`` both clocks come from the tester at 25 MHz in phase. A chain
that passes from one clock to the other does so through a lockup latch, and
no chain ends on a synchronizer's first stage.

Floorplan
---------

Outline
~~~~~~~

The banks take 8 x 479.78 x 397.5 um = 1,525,700 um2. Utilization is the
standard-cell area (taps and clock tree in, fill and decap out) over the
core area minus the bank area. The outline is derived from the frozen
netlist and from the growth measured on the first full pass:

- The frozen netlist (96 taps, 39,775 cells) holds 472,293 um2 of cells,
  and the scan twins of its flip-flops add 80,242 um2: 552,535 um2.
- Taps, the clock tree and timing repair grow that area. The first full
  pass (run r14) measured 20.2% in the routed base, so the floorplan
  allows 20%: 663,042 um2.
- At 40% that needs a free area of 1,657,600 um2 and a core of
  3,183,300 um2, so a 2:1 die of 2,556 x 1,278 um (3,266,568 um2) with the
  core 10.12 um inside the west and east edges and 10.88 um inside the
  north and south edges, on the row and site grid: 2,535.52 x 1,253.92 um,
  a free area of 1,653,639 um2.
- Routed (run r31), the base holds 660,789 um2 of cells: 40.0%.

The next stepping gives up a full-width north band of 15% of the base's free
area, 248,046 um2 or 97.83 um at a core width of 2,535.52 um, rounded up to
36 rows (97.92 um). The smaller die is 2,556 x 1,180.08 um (3,016,284 um2)
with a free area of 1,405,361 um2. With the same cells its utilization
would be 40% / 0.85 = 47.1%; routed (run r31) it holds 669,156 um2 of
cells, 47.6%.

The outline is frozen with the RTL. Both dies are fixed settings of the
flow, and the specification's limits hold them as goals on the die area
(3,225,000 to 3,310,000 um2 and 2,980,000 to 3,052,000 um2). The
floorplan still derives the outline from the netlist it reads, but only as
a check: it stops when the netlist would route more than one point away
from 40% in the base or 47.1% in the smaller outline, so a changed netlist
can no longer move the die, the banks or the pins unnoticed. The pins of
both routed outlines stand in the committed pin plans (``doc/pins``), and
``make check-routed-floorplan`` holds every build to them.

Placement
~~~~~~~~~

The banks stand in two rows of four: set 0 along the north edge and set 1
along the south edge, each bank of set 0 above the bank of set 1 with the
same taps, port 0 facing the middle band. A strip of about 20 um of rows
lies between each bank's outer edge and the core edge, for port 1's capture
registers and pin drivers. The tap array runs west to east along the middle
band between the rows, each quarter under its two banks, with the delay line
in tap order, so every select is local. Each quarter's dump lane lies
between the tap array and its two banks. The columns start 30 um from the
west core edge, with 60 um side channels and a centre channel of 120 um
between bank edges, which leaves an east end of 334 um in the derived
outline for the floor sums, the candidate search, the verifier and the
result queue beside the result pins. Each column's part of the floor pass
lies beside the column.

Keep-outs of 10 um surround the banks, and channels narrower than 60 um
between keep-outs (the two side channels, 40 um) get soft placement
blockages. The centre channel, 100 um between keep-outs, stays open for the
clock trunk and the logic of the north and south pins.

Pins
~~~~

``clk``, ``pclk``, the resets, APB and scan pins lie on the south edge in
front of the centre channel, the STS pins on the north edge in front of the
centre channel. The west pins enter the middle band at the head of the delay
line and the result pins leave the east end. West and east pins keep to the
lower 85% of their edges, so they keep their coordinates in the smaller
outline. In the smaller outline the north pins move down with the edge,
keeping their x and order.

Power grid
~~~~~~~~~~

Rails run on met1. Straps on met4 run north to south in the channels
between the banks, and straps on met5 run west to east across the whole
block as its supply pins, since met5 is the chip's grid. The bank's LEF
obstructs met1 to met4 over almost all of its area, so over a bank only
met5 passes, and it drops by via4 onto the bank's met4 supply stripes at its
east and west edges.

The block is one level, so the whole IR-drop limit of 3% (54 mV of 1.8 V
at the typical corner) is its own, measured from the met5 pins.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge in front of the centre channel. The tree
has the same four stages to every sink: a root at the pin for each arm, a
node in each zone, a clock gate clone or a branch buffer for each cluster,
and a leaf for about 18 sinks. Insertion delay is at most 3.5 ns at every
flip-flop and bank pin at every corner, and the clock tree check holds the latest
sink at ss to 3.0 ns and the skew at ss to 0.5 ns. No core flip-flop stands
in the die's far corners.

``flow/cts.tcl`` builds it from the placed database in these steps:

1. The sinks are grouped by clock gate and by region (middle band, east
   end, and each outer strip joined to the channel east of its bank), and
   a group of fewer than 36 sinks joins its gate's nearest larger group.
2. Each clock gate's groups are cut by placement into clusters of about
   100 sinks, and a cluster wider than 300 um is cut again. The gate keeps
   its first cluster and a clone at the centre of each other cluster
   drives the rest, with the gate's enable and test enable. The free sinks
   are cut the same way into clusters of about 160 behind a branch buffer,
   which drives harder than a gate.
3. Each cluster is cut by placement into leaves of about 18 sinks, and a
   leaf whose sinks span more than 250 um, as along a strip beside a bank
   row, is cut again, however few its sinks. The groups are then refined
   toward their centres (each sink to the nearest group centre, no group
   growing by more than a tenth), and each leaf stands at the centre of
   its sinks. The refinement does not hold a group to the 250 um span: in
   r30 one leaf of the base and three of the smaller outline spanned 252
   to 299 um (the layouts of r31 were not counted). A bank's clock pin on the edge that faces the band joins
   the band's clusters, the other one the outer strip's; a strip pin far
   from its nearest flip-flops can still get a leaf of its own.
4. The clusters are cut into zones of about 20, west to east along the
   band and by placement in the east end, with a zone wider than 500 um
   cut again. A node stands at the centre of its zone's clusters, held
   within the band's rows, so that no arm climbs beside the banks, and in
   the east end no higher than the band's middle, since its arms are the
   longest.
5. Each side's nodes (west and east of the pin along the band, and the
   east end), in order of distance from the pin, are cut into arms of at
   most six nodes (five in the smaller outline, whose far west arm passed
   sign-off's slew limit with six in run r31), three in the taller east
   end: six arms in the base and eight in the smaller outline. One root for each arm stands in the rows
   above the clock pin, and its net runs up the centre channel to its
   nodes, routed at double spacing.
6. Leaves whose output slew at ss exceeds 0.22 ns (about 0.13 ns at tt,
   against sign-off's 0.15 ns at the sinks) are made larger. The latest
   cluster is then split in two, up to 30 times while it has four leaves
   or more, the second half behind a new clone or branch buffer. Then
   every branch that arrives early is slowed by smaller cells, root, node,
   cluster driver and leaves in turn, one size at a time, and a step is
   kept only when its branch still arrives ahead of the latest one. A
   cluster that launches an output port path with less than 1.0 ns of
   slack on placement wires is slowed only up to 0.3 ns before the mean
   arrival, since the port budgets count from the mean and a later launch
   comes straight off such a path.
7. ``pclk`` gets its own tree of the same lower levels: its 95 sinks hang
   on leaves of about 18, cut the same way where they spread, driven by
   one root at the leaves' centre.
8. The tree's cells and nets are marked so that the repairs leave them as
   built.

After routing, the timing ECO stage balances once more on the extracted
wires in its first two passes: the latest branch's cluster driver, or else
its latest leaf, is made one size larger while that brings its latest sink
earlier without delaying the tree's, and then gate clones, branch buffers
and leaves of branches that arrive early are made smaller under the same
rule as above. A resized cell drops the extracted wires of its nets, so
each balance pass reads the extraction again (a resize moves no wire),
and leaves whose sink pins are over 0.22 ns of slew at ss are then made
larger and kept out of later balancing. Its first pass also repairs the
slew of the test controls' nets with their case analysis lifted, as the
tree stage does, since the gate clones share their gate's test enable;
that repair comes before the balancing, whose resized clones would
otherwise leave the shared net on estimated wires. The repairs after the
tree rebuild no cones of logic, so the flag ECO's tapped nets keep their
names and functions.

The clones are a layout change of the frozen netlist, like buffers, and
equivalence proves them. Clock buffers and inverters and the clock gates
are the only cells on the tree, which the project's clock tree check
enforces.

Stage budget
^^^^^^^^^^^^

The latest path was budgeted stage by stage from the kit's ss tables
before the build, with the 5% OCV of the constraints on top:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load
     - delay at ss
   * - port to root
     - the chip's driver (``buf_4`` in the constraints)
     - six or eight roots and about 20 um of wire
     - 0.11 to 0.17 ns
   * - root
     - ``clkbuf_16``
     - an arm of 1,000 to 2,000 um with its nodes, 220 to 400 fF
     - 0.47 to 0.70 ns, slew up to 0.6 ns
   * - arm wire
     - met3 and met4 at double spacing (the router may use met1 to met4
       for nets that drive clock cells, and keeps the long arms on the
       upper layers)
     - 
     - about 0.05 ns to the far nodes
   * - node
     - ``clkbuf_16`` or smaller
     - its clusters' drivers over the zone, 50 to 250 fF
     - 0.45 to 0.75 ns
   * - gate clone or branch buffer
     - ``sdlclkp_4``, ``clkbuf_16`` or smaller
     - 4 to 10 leaves over the cluster, 40 to 120 fF
     - 0.5 to 0.7 ns
   * - leaf
     - ``clkbuf_8``, ``clkbuf_16`` where its slew needs it
     - about 18 sinks and their wire, 40 to 80 fF
     - 0.4 to 0.5 ns

The latest path then takes about 0.17 + 0.70 + 0.05 + 0.75 + 0.70 + 0.50 =
2.87 ns at the heaviest of every stage, and about 2.6 ns on the heaviest
real branch, since no branch is heaviest at every stage. A slew rule on the
arms would add repeaters (case L2-1 of the design review), and every node
being two stages from the port leaves only the arms' wire between the
nodes' inputs (case L2-2). The figures that the build and the routed layouts
reached are in the records of r30 and r31.

Timing ECO
~~~~~~~~~~

After detailed routing the ECO stage (``flow/eco.tcl``) times the layout as
sign-off does and mends what is left, in the loop of "Signoff ECO: Fixing
the Last Violations Without Breaking Signoff", section 1.3: time, fix,
route the changes, extract and time again. Parasitics come from the
extractor that sign-off runs, at maximum RC for the slow corner and minimum
RC for the fast one. The router's own extraction reads about 5% more
capacitance on the same wires, which put the base's setup slack 0.14 ns
below sign-off's and its hold slack 0.02 ns above it (run r22). With the
sign-off extractor the stage reads the figures of the last whole sign-off
run of the unchanged layout within 2 ps.

The stage fixes slew, capacitance and fanout first, then setup, then hold,
as section 3.5 of that document orders them, and only with the transforms
of its section 1.4: cells are resized before buffers are added, hold is
padded with delay cells, new and resized cells alone are placed, and only
the nets they touch are routed again. It stops after three passes, or at
the first pass that fixes nothing; from release 1.2 its first two passes
also balance the clock tree on the extracted wires (section Clock tree),
so it runs at least two.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - setup
     - 0 ns
     - sign-off's own analysis already carries 5% OCV, the 0.36 ns
       uncertainty and 10% on the banks
   * - hold
     - 0.1 ns at ff with minimum RC
     - a hold miss cannot be traded for a slower clock, and the banks'
       view is typical only; the flow's own repairs aim at the same margin
       before routing, and routing and extraction take up to 0.035 ns of it

In run r22 every endpoint under the hold margin was a scan data input
between neighbouring flip-flops. The stage added 32 delay buffers in the
base and 7 in the smaller outline, rerouted 64 and 14 nets, and left the
worst hold slack at ff at +0.101 ns and +0.102 ns with no router
violation. Hold into the banks' pins stayed above the margin and was not
touched (at least 0.157 ns in the base and 0.134 ns in the smaller outline
at sign-off, run r24).

Saturation flag
---------------

Bit 55 of the result is the SATURATED flag, and the ID register's version
is 0x02 (:doc:`interface`). Each dump lane registers a clip event for each
set (``clip_event[1:0]``) at the edge that ends a write whose I or Q total
overflowed, and each set has a flag (``set_saturated``) in the set
control. A flag clears when a packet is accepted into its set and sets on
any lane's event for it. The search control puts the searched set's flag,
zero for a failed packet, into bit 55.

Releases 1.1 and 1.2 added this logic as a functional ECO on the routed
release 1.0 databases, in the sense of "What is an ECO in physical
design?", section Technical Explanation. The ECO's patches, script,
variant files and sign-off configurations stay in ``eco/`` and run as
written at commit ``90e0fce``. From release 1.3 the logic is part of the
RTL and both outlines are built with it.
