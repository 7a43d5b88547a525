.. ====================================================================
.. r41_release.rst
.. Release 3.1 from a clean checkout, both parts
.. ====================================================================

=============================================
R41 Release 3.1, Clean Checkout, Both Parts
=============================================

A clean clone of commit 4c9b1c7, with an empty build folder and beside
the specification's lock, ran ``SIGNOFF_ARGS=--release make signoff``
on eight threads (97 minutes for the three configurations with their
own checks, both layouts built from synthesis). The final DEFs equal
those of runs R39 and R40 byte for byte (md5 646b1850 at eight taps and
b6cb7717 at six). All three configurations gave SIGNOFF PASS with the
release bars, and every own check of each passed. Release 3.1 is commit
d0709d4, which keeps every source of 4c9b1c7 that sign-off and the
flow read, and changes only how the hand-off constraints pick their
reference registers.

1 Sign-off
==========

Report excerpts::

    PASS  coverage     lines 99.592 %, 976 of 980; branches 99.52 %, 415 of 417
    PASS  mutants      all 93.333 % (at least 85), 28 of 30 caught
                       control 95 % (at least 70), 19 of 20 caught
            note: survivor 0 (all): rtl/coef_store.sv:220: u_coef.b_men_upper is never reset
            note: survivor 9 (all): rtl/sync_bit.sv:17: u_nco.u_sync_coarse3.sync_stage is never reset
            note: survivor 94 (control): rtl/reg_file.sv:324: '(access_state == ACCESS_LOG_BUSY) &
                  log_host_done' inverted
    PASS  drc          deck ran 590 KLayout rules
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS dimity_asrc: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dimity_asrc_156m: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  mutants      all 90 %, 27 of 30 caught; control 95 %, 19 of 20 caught
            note: survivor 33 (all): u_regs.chan_q_on inverted in the logic of u_regs.gate_en_chan_q
    SIGNOFF PASS dimity_asrc_t6: 31 passed; not applicable: frozen, rebuilt, levels

The figures equal run R40's. Control mutant 94, the inverted log-done
condition of the host access, survived in every configuration; the
prover had found it equivalent in runs R13, R16, R18, R20, R28 and R34,
and it survived in R15, R17, R19 and R35. The draws keep 19 of 20
against the bar of 14.

2 Own checks
============

Among the own checks, ``make equivalence-release`` and ``make
equivalence-release22`` proved the RTL equal to releases 1.2 and 2.2
with the cut lists, ``make power-events`` found every output of its nine
events equal to release 2.0's, and ``make bench-checks-fails`` found
each of the nine planted faults, run_stop_used among them, at each
configuration's period. The clock checks read each run's own slow and
fast parasitics and gave the figures of run R40.

3 After sign-off
================

Table 1 gives the steps after sign-off in the clean checkout. Its
hand-off used the scripts of 4c9b1c7 (Section 4). Its spare trial was
stopped while it built the trial layout, to free the machine for the
landing checks (Section 5).

Table 1. Steps after sign-off

===================================== ========================================
Step                                  Result
===================================== ========================================
``make handoff``                      views of both grades, 109 s
``make check-handoff``                pass, 406 s
``make check-handoff-fails``          every planted fault found, 75 s
``make PART=t6 handoff``              views of the six-tap part, 43 s
``make PART=t6 check-handoff``        pass, 138 s
``make PART=t6 check-handoff-fails``  every planted fault found, 83 s
clock tree and slew twins, both parts pass, 88 s and 70 s
release proofs' twins                 both differences found, 103 s
``make path-classes``                 worst 0.369 ns at 6.4 ns (all)
===================================== ========================================

4 Hand-off of d0709d4
=====================

Commit d0709d4 makes the hand-off constraints read each corner's own
extraction to pick their reference registers, where the scripts of
4c9b1c7 read the nominal one and named slow means about 0.1 ns early
(2.321 against 2.426 ns for clk_bb). Its ``make handoff``, ``make
check-handoff`` and ``make check-handoff-fails`` for both parts ran in
the working checkout at the same sources, on the same final DEFs and on
the R40 sign-off runs, and passed: every SDC slack within 0.0 ps of
sign-off's inside and 2.9 ps on port paths, every model within 5.6 ps,
the region tables equal to those of runs/, and every planted fault
found.

5 Sweeps and spare trial
========================

``make bench-sweep`` and ``make PART=t6 bench-sweep`` passed 432 of 432
runs each over 6.10 to 7.40 ns with seeds 1 to 4, with STATUS.locked
read 9 to 23 and 9 to 22 used markers after a silence. They ran in the
working checkout on three threads.

The eight-tap spare trial of the same checkout built its layout and
gave, for dimity_asrc_spare_trial, 31 passing checks and a failing
record, whose rows were those of release 3.0's layout (R32's figures):

::

    FAIL  record       16 of 19 items passed
            fail cell_area_um2: 6.1181e+05, recorded as 5.9922e+05
            fail excepted_endpoints: 1852, recorded as 1792
            fail wire_length_um: 2.0833e+06, recorded as 2.2084e+06

The frozen check, with every cell of the base layout but the trial's
change, passed. The run of dimity_asrc_156m_spare_trial was stopped
during its DRC to free the machine for the landing checks. The trial's
figures at both grades were then recorded from its layout by the figure
groups with ``--record``, as in run R40. The trial's whole sign-off was
not run again before this release.
