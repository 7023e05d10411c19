r17: whole sign-off runs of the first derived outline
=====================================================

Both outlines of the first derived outline (2,516 x 1,258 um, layouts of
r14) had passed every check, but not in one run. At commit ``7941812``, with
the figures of r16 recorded, the sign-off command was run whole on each
outline, the two runs side by side with 7 cores each::

    SIGNOFF PASS sts_fpv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sts_fpv_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base run took 53 minutes and the smaller outline's 48; DRC (53 and 48
minutes) and LVS (34 and 31 minutes) were the longest checks. The figures equal those of r12 and r13:
setup slack +0.907 ns and +0.149 ns at ss, hold +0.098 ns and +0.087 ns at
ff, power 118.5 mW and 122.7 mW.

This was the first single run to give SIGNOFF PASS on every check. The
outline was then resized (r18), because the base routed at 41.9% against the
specification's 40%; these runs stand for the first outline only.
