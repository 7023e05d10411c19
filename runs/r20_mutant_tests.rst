r20: better tests for the surviving mutants, whole runs at the final commit
==========================================================================

Eight of the 30 mutants that the sign-off command plants survived the
bench in r17 and r19 (86.7% of all, 80% of those in control logic). Each
was traced to the ports:

.. list-table::
   :header-rows: 1

   * - survivor
     - outcome
   * - 4: ``floor_sum[131]`` bit 16 stuck at 0
     - caught: the ``fullscale`` run gains a one-subset packet whose
       subset 5 floor (66,356) sets bit 16, designed so that the result
       changes when the bit is lost
   * - 23: ``subset_product[151]`` bit 27 stuck at 0
     - caught: a one-subset packet with ``SUB_THR`` 255 and subset 4's
       floor at 527,151, whose result turns on bit 27 of the product
   * - 108: ``test_complete`` after every pair
     - caught: the ``search`` run gains a packet whose earliest candidate
       passes subsets 0 and 1 and fails a later pair
   * - 6: bank 5 port 0 always selected
     - not observable: an idle bank re-reads its held address, and every
       user of ``read_data0`` takes it at a fixed delay after its own read
   * - 90: bank 0 ``capture1`` stuck at 1
     - not observable: ``read_data1`` also loads in idle cycles, but the
       dump lane, floor pass and verifier take it only at their fixed
       pipeline stages, when it holds a fresh read
   * - 13: the VERIFY compare also matches PATH
     - not observable: that branch acts only on ``verify_done``, which the
       verifier raises only after ``verify_start``, never in PATH
   * - 98: bit 3 of ``product_index`` inverted at start
     - equivalent: the index runs 0, 9, 2, 11, 4, 13, 6, 15, 8 and stops
       on the same cycle, and every use compares it with zero or keeps
       only its low three bits
   * - 103: quarter 2's ``combined_min`` loaded every cycle
     - equivalent: ``combined_abs`` changes only every fourth cycle, so
       ``combined_min`` holds the same value whenever it is read

The three new cases were designed in the bench from the noise-free
prediction, and the bench checks that each result really depends on the
targeted bit. With all eight mutations planted by hand in a scratch copy of
the RTL, exactly 4, 23 and 108 failed the bench. The RTL is unchanged.
The bench grew by about 0.2 s, and the ``fullscale`` run's latency figure
moved from 302 to 306 cycles with its new packets; the workload figure
(286) is unchanged.

Whole runs of both outlines at commit ``fe178bb``, with ``--record``, took
50 and 45 minutes side by side::

    SIGNOFF PASS sts_fpv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sts_fpv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 1772 s

The mutant check caught 93.3% of all mutants and 85% of those in control
logic (bars 85% and 70%). The main figures equal r19's to the last digit, so ``runs/signoff.csv`` did not
change. In these runs ``record`` wrote the figures and compared nothing.

The remaining five survivors count against the score, since the command
reports "0 others proved equivalent" for 98 and 103.
