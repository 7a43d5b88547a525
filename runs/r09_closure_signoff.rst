.. ====================================================================
.. r09_closure_signoff.rst
.. Whole sign-off after the closure changes
.. ====================================================================

=====================================
R09 Sign-off after Closure
=====================================

``make record`` ran on commit ce65d3a with a clean working tree: the RTL
fix of STATUS.link_active (b39d7a9), the fixed outline, the bench that
catches mutants 7 and 24, decap cells (R08), the 0.20 ns clock transition
limit (R06) and the functional run after scan. The flow rebuilt every
stage from the RTL. The whole run took 30 minutes on 8 threads, DRC with
the extra rules being the longest check (1,483 s). The verdict::

    PASS  mutants      2 of 2 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1483 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dimity_asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: utilization 53.42%, clk_bb insertion 2.122 to
2.639 ns with derates, skew 0.280, 0.173 and 0.005 ns, 90.7% of the
clk_bb flops gated, enable slack at least 4.856 ns, clock slew at most
0.170 ns slow and 0.074 ns fast, no TopMetal2, eight chains shifted,
no unknown output after reset, and the functional run after scan with
6,484 outputs checked.

Table 1 compares R05 with this run.

Table 1. R05 against R09

============================ ================== ==================
Figure                       R05                R09
============================ ================== ==================
Verdict                      OPEN (mutants)     PASS
Mutants, all modules         25 of 30           27 of 30
Mutants, control             19 of 20           20 of 20
Synthesized cells            32,875             32,811
Setup, slow (ns)             +0.977             +1.126
Hold, worst (ns)             +0.052             +0.016 (shift, fast)
Power, workload (mW)         80.5               78.03
IR drop VDD, VSS             0.089%, --         0.085%, 0.067%
Worst clock slew, slow (ns)  0.203              0.170
Decap cells                  2                  73,005
DRC, LVS, antennas           0, pass, 0         0, pass, 0
============================ ================== ==================

The hold figure fell because the leaner clock trees of R06 moved the
fast-corner arrival of clk_link against clk_bb. The worst path in shift
is a synchronizer's first stage (u_nco.u_sync_coarse3 from
u_link_rx.coarse_gray[3]), which the func constraints cut for hold, so no
repair had touched it. Commit 6d734d6 repairs hold in the shift mode as
well; a trial at four threads read +0.054 ns in sign-off. That change
came after this run, whose layout stays the one of commit ce65d3a.

The mutant survivors are 0 (u_coef.b_men_upper not reset), 9
(u_nco.u_sync_coarse3 not reset) and 31 (chan_q gate held open while Q
is off). After reset the bank B gate is closed, and a stale enable can
start only a read that the next edge overwrites. With the link_active
fix a pointer step counts only from the second cycle with link_up, by
when the synchronizer holds the right value. The chan_q gate changes
only power, since a disabled channel holds its outputs cleared. These
are judged from every run passing, not proved.
