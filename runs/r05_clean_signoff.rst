.. ====================================================================
.. r05_clean_signoff.rst
.. Whole build and sign-off from a clean checkout
.. ====================================================================

=====================================
R05 Sign-off from a Clean Checkout
=====================================

``make signoff`` ran in a fresh clone of commit 02b0087, with an empty
HOME, from the RTL through synthesis, floorplan, placement, the clock
trunk, routing and the GDS to the whole sign-off and the block's own
checks. It took 35 minutes on 8 threads, most of it DRC with the extra
rules (1,801 s). The verdict::

    OPEN  mutants      1 of 2 items passed, 719 s
    PASS  drc          3 of 3 items passed, 1801 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN dimity_asrc (not signed off): 29 passed; open: mutants

The rebuilt layout gave the same figures as R04: setup +0.977 ns, hold
+0.052 ns, IR drop 0.089% (1.07 mV), 80.5 mW on the workload, 32,875
cells, no router or DRC violation, so the build repeats exactly. The
bench of commit fda0463 reached 99.5% of lines and branches and caught
25 of 30 mutants over all modules and 19 of 20 in control logic; the
five survivors stand in signoff/pending. The block's own checks passed:
utilization 53.45%, insertion, skew, gating and enable slack as in R04,
eight chains shifted in 913 cycles, no unknown output after reset, no
TopMetal2.
