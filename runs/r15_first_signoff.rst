r15: first whole sign-off run of the base
=========================================

The base layout of r09 went through a whole ``signoff run`` for the first
time. It ended in SIGNOFF FAIL, and its failures set the sign-off settings
and two flow repairs::

    FAIL  structure  fail latch: 2 latches not listed under [[allow]] what = "latch":
                     scan_lockup_4_0, scan_lockup_4_1
    FAIL  crossings  fail unlisted/func: 3623 crossings with no [[crossing]] entry
    FAIL  electrical fail slew/func/ss_100C_1v60: 46 pins over; worst
                     u_floor_pass.g_quarter[0].u_store_clock_gate.u_icg/SCE 4.476 ns (at most 0.75)
                     fail port_buffers: 28 ports meet logic with no buffer or pad between
    ERROR lvs        signoff itself failed (AttributeError ...)

Causes and fixes:

- The two scan lockup latches are real latches, so they are now allowed
  with their reason.
- The register handshake, its held words, the core-reset flag and the two
  raw resets had no crossing entries. Each is now listed with its scheme
  and reason: synchronizers for request and acknowledge, qualified for the
  held words, reset for the raw resets, and a reasoned entry for the flag's
  asynchronous set.
- ``test_mode`` and ``scan_en`` were never buffered, and no port had a
  buffer. The clock-tree stage now buffers every port and repairs the two
  test controls (run r09's table of sign-off runs).
- The LVS error was not a fault of the command. The layout was rebuilt
  while the run was under way, so the DEF it had read named 14 cell types
  that the GDS it read later did not hold. Whole runs are now made only on
  a layout that no flow is writing.

Some benches of this run also failed because the testbench was being
edited at the time; the later whole runs (r12, r13) passed them. Those
runs passed every check but the figure record, and after the figures were
recorded (``runs/signoff.csv``) a run of the checks that give the figures,
with ``record``, was made on both outlines (r16).
