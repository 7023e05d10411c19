Interface
=========

The block ``sts_fpv`` takes chip samples from the demodulator on its west
edge and scrambled-timestamp (STS) polarities from the secure element on its
north edge. It correlates each packet's samples against its STS into one
channel impulse response (CIR) for each of eight subsets, searches the CIRs
for the first path and sends one 64-bit result for each packet it verifies
on its east edge. Software configures it and reads the CIRs back over APB4 on
the south edge.

The tap count ``TAPS`` is a parameter of ``sts_fpv_pkg`` (a multiple of 8
from 96 to 128, 96 as built). ``Q = TAPS/4`` is the number of taps held in
each bank. Every figure below that depends on the tap count is given in
these terms.

Ports
-----

Every port except ``pclk``, ``presetn`` and the ``apb_`` group belongs to
the core clock ``clk`` and is sampled or driven on its rising edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 83.2 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``smp_valid``
     - in
     - 1
     - the beat on ``smp_data`` holds samples
   * - ``smp_data``
     - in
     - 72
     - six complex chip samples, lane n in bits 12n+11:12n
   * - ``smp_sts_start``
     - in
     - 1
     - lane 0 of this beat holds the first STS pulse of a packet
   * - ``sts_valid``
     - in
     - 1
     - a byte is offered on ``sts_data``
   * - ``sts_head``
     - in
     - 1
     - the offered byte is a group header
   * - ``sts_data``
     - in
     - 8
     - header or polarity byte
   * - ``sts_ready``
     - out
     - 1
     - the byte is taken in this cycle when ``sts_valid`` is high
   * - ``res_valid``
     - out
     - 1
     - a result is offered on ``res_data``
   * - ``res_data``
     - out
     - 64
     - result word
   * - ``res_ready``
     - in
     - 1
     - the result is taken in this cycle when ``res_valid`` is high
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 14
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - the transfer ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - the transfer ended in error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, low in the RTL until the chains are stitched

``scan_en`` and ``test_mode`` must be low in functional operation.

Sample stream
-------------

The demodulator delivers one beat of six consecutive chips in every ``clk``
cycle. Lane 0 is the earliest chip. In each lane the upper six bits are I
and the lower six bits are Q, both two's complement (-32 to 31). A cycle with
``smp_valid`` low is a beat of six zero samples, so the chip timeline never
stops and never waits. ``smp_sts_start`` counts only together with
``smp_valid``.

The beat with ``smp_sts_start`` defines chip 0 of the packet (its lane 0).
Pulse p of the packet (p = 0, 1, 2, ...) lies on chip 8p, which is lane
2(p mod 3) of beat floor(8p/6) after the start beat. Three pulses fall in
every four beats. The window of pulse p is chips 8p to 8p+TAPS-1. The
demodulator must keep delivering beats (valid or not) after the packet's
last pulse, because that pulse's window completes ``ceil((TAPS+4)/6) - 1``
beats later (21 beats at 128 taps).

STS stream
----------

Bytes move on the north port when ``sts_valid`` and ``sts_ready`` are both
high. For each group of 32 pulses the secure element sends a header byte
(``sts_head`` high) and then four polarity bytes (``sts_head`` low).

.. list-table:: Header byte
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7
     - LAST
     - the last group of the packet
   * - 6
     - FIRST
     - the first group of the packet
   * - 5:3
     -
     - ignored
   * - 2:0
     - SUBSET
     - the subset whose CIR this group adds into

Polarity byte b of a group (b = 0 to 3) holds pulses 8b to 8b+7 of the
group, the earliest in bit 0. A bit of 1 adds the sample and a bit of 0
subtracts it. Group g of a packet holds pulses 32g to 32g+31. A packet has
one or more groups, and any subset may receive any number of them.

The block holds up to 16 bytes, so at least three groups can wait ahead of
use. The secure element must follow two rules:

- A packet's first header is offered no earlier than the cycle of the
  packet's start beat on the sample port.
- Every byte of group g is offered by the cycle of the beat that carries
  pulse 32g (the group's first pulse), or for group 0 by four cycles after
  it. The block takes it at once while it has room.

Bytes taken while no packet is pending are discarded. A packet is pending
from its start beat until its last group has been read from the queue or
it has ended with FRAMING or UNDERRUN.
When a packet starts, the bytes still queued that belong to no earlier
pending packet are discarded, and then any byte up to the packet's first
header (``sts_head`` high, FIRST set) is discarded. Each discarded byte sets
RESYNC in the next result. The byte that breaks the framing is discarded
too. Bytes that a packet took but had not used when it ended with UNDERRUN
may or may not set RESYNC.

Framing and underrun
~~~~~~~~~~~~~~~~~~~~

Within a packet the block expects a header and then four polarity bytes,
until the group whose header has LAST set. Any other byte breaks the
framing: a polarity byte where a header is due, a header among polarity
bytes, or a header with FIRST set after the first group. The packet then
stops accumulating, ends with status FRAMING, and bytes are discarded until
the next packet starts.

A packet ends with status UNDERRUN when a group's bytes are not all taken by
``ceil((TAPS+4)/6) - 1`` cycles (21 at 128 taps) after the beat that carries
the group's first pulse, or when the next packet starts on or before the
beat of its last pulse. Bytes taken by the cycle of that beat, or for group
0 by four cycles after it, are always in time while no earlier packet is
pending. Between the two deadlines the outcome is free: the packet ends
normally or with UNDERRUN. A packet that breaks the framing and is also
ended by the next start may end with either status.

A packet that ends with FRAMING or UNDERRUN still holds a CIR set until its
result, which carries the status and zero in every measured field, has
entered the result queue.

Correlation
-----------

Tap k (0 to TAPS-1) of the correlator adds sample 8p+k of each pulse p of a
group, negated where the pulse's polarity bit is 0, into a 12-bit I sum and a
12-bit Q sum. 32 pulses of samples from -32 to 31 give sums from -1024 to
1024, so these never overflow. The group's sums for every tap then enter the
subset's CIR in the set that the packet fills:

- on the packet's first group for this subset, the CIR entry becomes the sum
  (sign-extended to 16 bits),
- on every later group for this subset, the CIR entry becomes the saturated
  sum of the old entry and the new sum, limited to -32768 to 32767, I and Q
  separately.

A subset that received no group of the packet keeps whatever its CIR held
before, and takes no part in the search.

CIR sets and packet acceptance
------------------------------

Two CIR sets exist. Set 0 is banks 0 to 3, set 1 banks 4 to 7, and bank q
of a set holds taps Qq to Qq+Q-1 of all eight subsets. A set is free when no
packet fills it and no search holds it. A search holds a set from the end of
its packet until the packet's result has entered the result queue.

A packet is accepted when, at its start beat, a set is free, and it then
fills that set (set 0 when both are free, else the free one). Otherwise the
packet is dropped: its bytes are read from the STS queue as usual, it writes
nothing, it gives no result, and it sets DROPPED in the next result and adds
one to the DROPPED count. A set freed within 24 cycles after a start beat
may or may not serve that packet.

Because one set is filled while the other is searched, packets can follow
each other without a gap only when each STS lasts longer than the search of
the one before, which needs at least 7 groups at 96 taps and 8 at 128 when
the packets use every subset pair. A packet whose search waits for the one
before still meets the result latency below. A result queue that
``res_ready`` leaves full stops the search, holds both sets, and drops the
packets that start meanwhile.

Search
------

For every tap t the search forms, for each subset s that received a group,
the magnitude ``m_s(t)`` of its CIR entry, and the combined magnitude
``c(t)`` of the coherent sum over those subsets:

- ``mag(I, Q) = max(|I|, |Q|) + floor(min(|I|, |Q|) / 2)``
- ``c(t) = mag(SI >>> 3, SQ >>> 3)``, where SI and SQ are the sums of the
  received subsets' I and Q entries at tap t, and ``>>>`` is an arithmetic
  shift (rounding down).

Magnitudes lie from 0 to 49,152. The floor sums are
``F_s = sum over t of m_s(t)`` and ``F = sum over t of c(t)``, the floor
being the mean (``F/TAPS``). The peak P is the tap with the largest ``c``,
the earliest one when several tie.

Tap t is a candidate when t is at most P, ``c(t)`` exceeds the floor times
the combined threshold, and t is a local maximum:

- ``16 * TAPS * c(t) > F * COMB_THR``,
- ``c(t) > c(t-1)``, or t = 0,
- ``c(t) >= c(t+1)``, or t = TAPS-1.

The peak is itself a candidate when it passes the threshold. When more than
eight taps qualify, the eight earliest are kept.

The verifier tests the candidates earliest first. Candidate t passes when,
for every subset s that received a group, ``16 * TAPS * m_s(t) > F_s *
SUB_THR``, and ``256 * c(t) > c(P) * ENV[floor((P - t) / 4)]``. The first
candidate that passes is the first path. Candidates tested before it count
as rejected. When none passes, the peak is reported with status PEAK_ONLY,
and every candidate counts as rejected.

Result
------

.. list-table:: Result word ``res_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - FP_MAG
     - ``c`` at the first path (at the peak for PEAK_ONLY)
   * - 31:16
     - PEAK_MAG
     - ``c(P)``
   * - 38:32
     - FP_TAP
     - first-path tap (the peak for PEAK_ONLY)
   * - 45:39
     - PEAK_TAP
     - P
   * - 49:46
     - REJECTED
     - candidates rejected, 0 to 8
   * - 51:50
     - STATUS
     - 0 FIRST_PATH, 1 PEAK_ONLY, 2 FRAMING, 3 UNDERRUN
   * - 52
     - DROPPED
     - a packet was dropped since the previous result entered the queue
   * - 53
     - RESYNC
     - an STS byte was discarded since the previous result entered the
       queue
   * - 54
     - RESET
     - the first result since a core reset
   * - 55
     - SATURATED
     - a CIR entry of this packet clipped (from release 1.1; zero in release 1.0)
   * - 63:56
     - PACKET
     - the packet's number

Packets are numbered from 0 after a core reset, in the order of their start
beats, dropped ones included, modulo 256. With FRAMING or UNDERRUN, bits 49:0
other than STATUS are zero, and so is SATURATED.

SATURATED is set when at least one read-modify-write of the packet's group
dumps clipped its I or Q total to -32768 or 32767, in any subset, tap or
lane. The magnitudes, floors and the sidelobe test of such a packet no
longer describe the channel, so treat its result with caution. A first-group
write takes the group sum alone and never clips. With full-scale groups to
one subset, 32 groups of +1024 clip (they reach +32768), 32 groups of -1024
end exactly at -32768 and do not, and 33 of them do. The flag belongs to the
CIR set that held the packet, so a packet filling the other set never
changes it. A core reset clears it, and an APB reset leaves it. A release
1.0 block always returns zero in bit 55, so read the ID register's version
before you rely on it. Results leave in packet order through a
two-entry queue. ``res_data`` holds still while ``res_valid`` is high and
``res_ready`` low.

The result of an accepted packet enters the queue at most 480 cycles after
the beat that carries its last pulse, while the queue has room.

Registers
---------

Registers are 32 bits wide at word addresses. Writes honour ``apb_pstrb``.
Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 31:16 0x4650, 15:8 version (0x02 from release 1.1, where bit 55 of
       the result is SATURATED; 0x01 in release 1.0), 7:0 TAPS
   * - 0x004
     - THRESH
     - RW
     - 7:0 COMB_THR (reset 0x30), 15:8 SUB_THR (reset 0x18), in sixteenths
   * - 0x008
     - COUNTS
     - RO
     - 7:0 DROPPED, 15:8 STS_ERRORS (FRAMING and UNDERRUN, of dropped packets
       too), both saturating at 255; 23:16 NEXT_PACKET, the number that the
       next start will take
   * - 0x010
     - SET0
     - RO
     - 7:0 PACKET, 15:8 RECEIVED (one bit a subset), 16 COMPLETE, 17
       FILLING, 18 SEARCHING
   * - 0x014
     - SET1
     - RO
     - the same for set 1
   * - 0x040 + 4n
     - ENVn
     - RW
     - 8j+7:8j ENV[4n+j] for 4n+j below TAPS/4, in 256ths (reset 0x40
       each), for n below ceil(TAPS/16)

Every counter and every field of SETn is zero after a core reset. At the
start of an accepted packet its set's PACKET takes the packet number,
RECEIVED and COMPLETE clear and FILLING sets, all before the set's first
write. COUNTS and SETn show a start within 24 cycles after its start beat.
RECEIVED gains a subset's bit when its first group is written. COMPLETE and
SEARCHING set when the packet ends normally, and SEARCHING clears when the
result enters the queue. FILLING clears once the packet has ended and its
groups are written, in the cycle in which COMPLETE and SEARCHING set after a
normal end. A packet that ends with FRAMING or UNDERRUN leaves COMPLETE
clear.

CIR readback
~~~~~~~~~~~~

Addresses 0x2000 to 0x3FFF read the CIRs: bit 12 selects the set, bits 11:9
the subset and bits 8:2 the tap. The word holds I in bits 31:16 and Q in bits
15:0. A tap at or beyond TAPS reads zero with ``apb_pslverr`` high. A set
may be read at any time, but its words change while a packet fills it. To
read one packet's CIR, read SETn, then the words, then SETn again, and keep
the words only when both reads show the same PACKET with COMPLETE set.

A readback waits (``apb_pready`` low) while the bank port that it needs is
busy with a dump, the floor pass or the verifier, at most 140 ``clk``
cycles.

Errors and ordering
~~~~~~~~~~~~~~~~~~~

``apb_prdata`` is zero on writes and on every transfer that ends with
``apb_pslverr`` high, except a read whose core reset begins in its last 4
``pclk`` cycles, which may return the value read. Reads of an unmapped
address return zero with ``apb_pslverr`` high. Writes to an unmapped
address, a read-only register or the CIR window change nothing and end with
``apb_pslverr`` high.

THRESH and ENVn are read by the search while it runs. A write that reaches
the core during a search may act on that packet in any mix of old and new
values. Write them while neither SEARCHING bit is set to have the whole
packet use the new values.

Clocks and resets
-----------------

``clk`` clocks the whole block except the APB slave, which runs on
``pclk``. Each APB transfer crosses to the core by a four-phase request and
acknowledge handshake through two-flip-flop synchronizers, so a transfer
takes several cycles of both clocks with ``apb_pready`` low.

Each reset is asserted asynchronously and released through a two-flip-flop
synchronizer of its own clock, so the logic leaves reset on the second
rising edge of its clock after the reset input rises and acts on its inputs
from the third.

Core reset
~~~~~~~~~~

While the core is in reset, ``sts_ready`` and ``res_valid`` are low, beats
and bytes are ignored, and an APB transfer ends with ``apb_pslverr`` high
and no effect. A core reset empties the STS queue, the correlator, both
sets' states, the search and the result queue, clears the counters and
restores THRESH and ENVn. The CIR banks keep their contents. An APB
transfer that is under way when the core enters reset ends with
``apb_pslverr`` high, except that one whose reset begins in its last 4
``pclk`` cycles may instead end normally, in which case a write took effect
before the reset. A transfer that starts within 8 ``pclk`` cycles after
``rst_n`` rises may end with ``apb_pslverr`` high and no effect, and later
ones complete normally. The next result after a core reset has RESET set.

APB reset
~~~~~~~~~

While ``presetn`` is low, ``apb_pready`` and ``apb_pslverr`` are low. An APB
reset leaves the core running with its registers, CIRs and results. A write
that is under way when ``presetn`` falls takes effect completely or not at
all, and no transfer is left half done on either side.

Test mode
~~~~~~~~~

With ``test_mode`` high every clock gate is open and both reset
synchronizers pass their reset input straight through. In the ``shift`` mode
``scan_en`` and ``test_mode`` are high, both clocks come from the tester at
25 MHz in phase, and each of the eight chains shifts from ``scan_in[i]`` to
``scan_out[i]``.
