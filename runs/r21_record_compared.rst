r21: whole runs with the record compared
========================================

The runs of r19 and r20 wrote ``runs/signoff.csv`` with ``--record``, so
their ``record`` check compared nothing. At commit ``ab0e535``, with the
figures of r20 committed, both outlines were run whole again without
``--record``, side by side with 6 cores each (49 and 48 minutes)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sts_fpv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sts_fpv_b0: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals r20's: setup +0.600 ns and +0.516 ns at ss, hold
+0.067 ns and +0.092 ns at ff, mutants 93.3% and 85%. The excerpts in
``runs/signoff/`` are of these runs. A clean clone of the same commit
passed ``make check`` in 1,152 s while these runs shared the machine.
