r16: record check on both outlines
==================================

The whole runs of r12 and r13 failed only the record check, because
``runs/signoff.csv`` did not exist. The figures were recorded by a run of
the checks that give them, with ``--record``, and then the same checks were
run again with ``record`` on the layouts that the committed flow rebuilds
(r14)::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PARTIAL sts_fpv (not signed off): 11 passed
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PARTIAL sts_fpv_b0 (not signed off): 11 passed

The checks run were design, bench, size, placement, routing, power, slack,
exceptions, constrained, clocks and record. Lock, coverage, mutants,
gatesim, equivalence, structure, crossings, grid, antenna, IR, DRC, LVS,
electrical and SDC were not run again here; they passed in the whole runs
of r12 and r13 on the same layouts. A whole run that gives one verdict on
every check at this commit is still to be made.
