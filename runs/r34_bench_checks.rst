.. ====================================================================
.. r34_bench_checks.rst
.. Output checks of the bench, planted faults and the period sweep
.. ====================================================================

===================================================
R34 Bench Output Checks, Planted Faults and Sweep
===================================================

Release 2.1 left the 156.25 MHz grade at 25 of 30 mutants. Mutant 25
(u_coef.fetch_next[1] held at 0 in the gate enable) makes bank B keep
the word of the phase before across a phase step, and mutant 16 (the
chan_q gate held open) moves Q's first valid output after a switch on
one parity of the word advance. Both are real faults at the outputs,
and the bench accepted them. The RTL, constraints, flow and layout are
unchanged in this run; only tb/, the bench's own tests and the checks
that run it changed (specification, Section 17).

1 Faults of the bench
=====================

Each fault below was shown by a run of release 2.1's bench on release
2.1's RTL, and the same run passes with this bench.

======================================== ============================== ============== ==========
Fault                                    Run (test, seed, clk_bb)       Release 2.1    This bench
======================================== ============================== ============== ==========
matching up to two samples ahead accepts test=bank_swap, 3, 6.4 ns      mutant 25      fails
the phase before (mutant 25)             with mutant 25 planted         passes
no rule on the first valid output after  test=track_plus,switch, 1,     mutant 16      fails
a switch (mutant 16)                     6.4 and 7.2727 ns              passes
bench_phase_match: the first of several  test=track_minus, 7, 7.20 and  fails          passes
fitting phases kept                      7.25 ns
bench_relock_wait: STATUS read once 16   test=track_minus, 2, 6.10,     fails          passes
markers after the silence                6.80, 6.85, 7.40 ns
lock-loss sweep counted from clk_ring    test=lock_lost, 1 to 4, 6.10,  fails          passes
edge k and the marker's clk_link edge    6.60, 6.80, 7.00 ns
======================================== ============================== ============== ==========

The last fault was found by this run's first sweep and was not known
before. At those periods the same distance from the marker to the read
gave either outcome, and the check that a single cycle lies between the
fall of STATUS.locked and lock_lost failed::

    ERROR 375912.3 ns: loss by one marker: no single cycle between the fall and lock_lost (locked to -12, set cycle -12 to -12, lock_lost from -10)

Counted from the edge that takes the marker to the edge that takes the
read, every period gives locked up to +2, the set cycle at +3 and the
returned bit from +4.

2 Changed lines of existing checks
==================================

Every other line of an existing check is as in release 2.1.

================================= ============================================ ===============================
Place                             Change                                       Reason
================================= ============================================ ===============================
dac_checker closed_cycle          the search around the last position and      mutant 25, bench_phase_match
                                  within two samples of every kept position
                                  replaced by the carried NCO and loop states
dac_checker near_acquisition      removed; the anchor at I = W_m - 256 and     the anchor checks the same rule
                                  P = 0 checks the first output exactly        to the phase step
dac_checker, invalid outputs      the kept positions are no longer dropped     continuity through mutes (RR-23)
                                  while both outputs are invalid, only at a
                                  restart
tb test_track, after the silence  one STATUS read 16 markers after the return  bench_relock_wait; bound of
                                  replaced by polling against 8 and 26 used    specification Section 4.6
                                  markers
tb loss_read, distance            counted from the edges that take the marker  the lock-loss sweep fault
                                  and the read; a retry aims by the offset of
                                  the last pass
tb watchdog                       the limits of the tests that an entry names  RR-24
                                  are added; test=bank_swap keeps its own
tests/power_events bench          the scan event no longer clears the removed  the scoreboard carries its
                                  kept positions                               states through the scan load
================================= ============================================ ===============================

Two changes to the bench's helpers, not its checks, came from reading
the first runs. The register values are taken from the edge that takes
each write, noted at clk_ring edge k + 2 and taken back when the answer
is not OK, when rst_ring_n cuts the frame, or when no answer comes
(test=resets cuts a KP write with rst_ring_n). The window of the channel
switch is counted in buffer words from the write counter's start, which
is odd after some link resets (test=track_plus,switch at 7.2727 ns
failed on the correct RTL until then). A toggle flip branches the
carried states only in the same 1 ps step as a clk_bb edge: with 50 ps,
test=k9,events at 6.25 ns and seed 2 branched at every marker with the
channels off and ran past its time-out.

3 Planted faults
================

``make bench-checks-fails`` at each grade's period, with the simulator's
four-state runs (tests/cases/bench_faults.txt)::

    PASS continuity: bank B's fetch loses its address edge, so B keeps its word across a phase step, ... (+test=latency,swap_track)
    PASS continuity: the proportional correction at half its size, ... (+test=track_plus,switch)
    PASS continuity: the acquiring marker starts the NCO at phase 1, ... (+test=track_plus,switch)
    PASS continuity: a buffer's held word survives a pause in reads, ... (+test=k9,events)
    PASS continuity: neither a host access nor a stop clears a bank's held word, ... (+test=k9,events)
    PASS switch: the chan_q gate held open, first failure at 3491.881 us, 5 in all, ... (+test=track_plus,switch)
    PASS relock: the lock monitor locks after four small errors in a row, ... (+test=track_plus,switch)
    PASS distinct: the bench's own sets without their slope across phases, ... (+test=latency,swap_track)
    planted faults: 8 of 8 checks failed on their own fault at clk_bb 6.4 ns

The same eight fail at 7.2727 ns, and ``make bench-checks`` passes the
three entries on the RTL at both periods. Mutant 16's run shows the
parity at work::

    ERROR 3491881.5 ns: [switch] switch 2, I and Q: first valid Q output at edge A + 17, expected A + 19 (edge before A enters a new word)

A host access alone is no planted fault of its own: removing only the
host term from the coefficient clear list changes no output, because
run low already clears the word (specification, Section 16.4). Mutant
32 (the chan_q gate enable inverted while Q is on) fails no check: its
gate closes for the one edge after A, so the pipeline starts at the
same edge as with the correct gate.

4 Sweep
=======

``make bench-sweep`` ran every entry at nine periods with seeds 1 to 4
in place of each entry's own, 432 runs on one build:

=========== ===== ====== ====================== ===============
Period (ns) Runs  Passed Relock (used markers)  Longest run (s)
=========== ===== ====== ====================== ===============
6.10        48    48     11 to 22               9.1
6.25        48    48     10 to 21               10.3
6.40        48    48     10 to 17               10.4
6.60        48    48     10 to 20               9.2
6.80        48    48     10 to 23               8.6
7.00        48    48     10 to 16               9.1
7.20        48    48     9 to 19                8.7
7.2727      48    48     13 to 19               10.0
7.40        48    48     13 to 19               7.5
=========== ===== ====== ====================== ===============

All 432 runs passed, in 163 s on eight threads. The relock column is
counted at the first STATUS read that showed the lock, so it holds one
read's resolution; its worst, 23 used markers at 6.80 ns, sets the bound
of 26 with one more read's three markers. Earlier sweeps of this run on
the bench before its last fixes failed the lock-loss sweep at four
periods and ran past the time-out at 6.25 ns with seed 2 (Section 2).

5 Bench time
============

The twelve runs take about 28 s together at 6.4 ns on one thread each
(the design description allows 40), against about 22 s in release 2.1.
test=switch adds about 1 s, test=swap_track and test=events about 2.5 s
each, two bank loads apiece. Sign-off's bench check took 62 to 66 s with
its build, gate-level runs 248 s, and the mutant draws 324 s at 137.5
MHz and 467 s at 156.25 MHz on six threads, beside other runs.

6 Mutants
=========

Sign-off's mutant check on this bench (its function checks alone, with
release 2.1's build, six threads) caught 27 of 30 at both grades, with
20 of 20 in control logic::

    PASS  mutants      2 of 2 items passed, 467 s
        note: survivor 0 (all): rtl/coef_store.sv:201: u_coef.b_men_upper is never reset
        note: survivor 9 (all): rtl/sync_bit.sv:17: u_nco.u_sync_coarse3.sync_stage is never reset
        note: survivor 32 (all): rtl/reg_file.sv:583: u_regs.chan_q_on inverted in 'chan_q_on | (drain_q != 2'd0)', in the logic of u_regs.gate_en_chan_q

Mutants 25 and 16 are caught at both grades, and the three survivors
are those that the bar allows for. Not run here: the layout, timing and
power checks, which the release run repeats on the unchanged DEF
(run R35).
