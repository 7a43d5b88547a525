.. ====================================================================
.. r04_signoff.rst
.. Whole sign-off with feed points and listed crossings
.. ====================================================================

=====================================
R04 Sign-off with Listed Crossings
=====================================

The routed database of R03 was signed off again with the crossings listed
(commit 4fcbd58) and the IR feed points at the assumed chip TopMetal2
crossings, through ``make record``. Every check but mutants passed::

    PASS  crossings    11 of 11 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  lvs          12 of 12 items passed
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL dimity_asrc (not signed off): 28 passed; failed: mutants

Table 1 compares the figures that moved.

Table 1. R03 against R04

==================== ============= =================
Figure               R03           R04
==================== ============= =================
crossings            273 unlisted  11 of 11 pass
IR drop              0.085% [1]_   0.089%, 1.07 mV
mutants (all)        23 of 30      25 of 30
mutants (control)    17 of 20      19 of 20
==================== ============= =================

.. [1] fed over every TopMetal1 strap, not the block's figure

The mutant figure of R04 came from the testbench while its answers to the
R03 survivors were being written; the testbench's own run record is in
the runs table. runs/signoff.csv holds this run's figures. The block's own
checks all passed on the same database: insertion 2.080 to 2.610 ns, skew
0.296 ns (clk_bb), gated share 90.7%, enable slack at least 4.729 ns,
utilization 53.45% placed, eight chains shifted, no unknown output after
reset, no TopMetal2.
