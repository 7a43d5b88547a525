.. ====================================================================
.. r35_release.rst
.. Release 2.2 from a clean checkout, both grades
.. ====================================================================

==============================================
R35 Release 2.2, Clean Checkout, Both Grades
==============================================

Release 2.2 is commit 6bd9772. A clean clone of it, with an empty build
folder and beside the specification's lock, ran ``make signoff
SIGNOFF_ARGS=--release`` on eight threads (40 minutes for both
configurations with their own checks), then ``make handoff``, ``make
check-handoff``, ``make check-handoff-fails``, the failing twins, ``make
path-classes``, ``make bench-sweep``, ``make spare-trial`` and ``make
signoff-spare-trial``. The flow rebuilt the layout from synthesis, and
the final DEF equals release 2.1's byte for byte (md5 20a5188c).

Both configurations gave SIGNOFF PASS with the release bars, and every
own check passed at both grades. The figures equal those of runs R31
and R33 but for the mutant draws.

1 First pass
============

The first pass, on commit bff4390, gave SIGNOFF PASS for both
configurations but failed the functional run after scan at 137.5 MHz,
one of the block's own checks::

    ERROR 1826952.7 ns: edge 248655: DAC I  30340, Q  -28085 match no reachable position
    closed loop: 0 outputs checked in a stream of 3000 cycles
    FAIL scan function: 1 errors

That run's bench shares the scoreboard but counted no clk_bb edge times,
so the closed loop found no acquiring marker. With the times, a marker
whose toggle flipped within 100 ps before a clk_bb edge was still taken
an edge early, because the run's flop models launch 100 ps after their
clock edge (tests/scan_function/prepare.sh). The scoreboard now takes a
launch delay from the bench that runs it, and the run passed at both
grades on release 2.1's final netlist before this pass started. The
pass was stopped in the faster grade's own checks.

2 Sign-off
==========

Report excerpt of the 137.5 MHz grade::

    PASS  bench        17 of 17 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  gatesim      24 of 24 items passed, 567 s
    PASS  mutants      2 of 2 items passed, 832 s
            all 90 % (at least 85), 27 of 30 caught
            control 95 % (at least 70), 19 of 20 caught
    PASS  faults       6 of 6 items passed, 105 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=33646 power_mw=59.593 period_ns=7.2727 setup_slack_ns=1.3202 hold_slack_ns=0.067436
    SIGNOFF PASS dimity_asrc: 31 passed; not applicable: frozen, rebuilt, levels

and of the 156.25 MHz grade::

    PASS  bench        17 of 17 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 496 s
    PASS  gatesim      24 of 24 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 849 s
            all 90 % (at least 85), 27 of 30 caught
            control 95 % (at least 70), 19 of 20 caught
    PASS  faults       6 of 6 items passed, 93 s
    figures: ... power_mw=71.553 period_ns=6.4 setup_slack_ns=0.44755 hold_slack_ns=0.067436
    SIGNOFF PASS dimity_asrc_156m: 31 passed; not applicable: frozen, rebuilt, levels

Survivors at both grades are mutants 0, 9 and 32 (run R34, Section 3),
and control mutant 94 (the log-done condition of the host status),
which the prover had found equivalent in run R34 and in earlier runs
and left undecided here. Coverage is 99.6% of lines at both grades and
99.5% and 99.3% of branches. The faults check now holds six written
faults, mutants 25 and 16 among them.

The own checks at each grade, lines of the 156.25 MHz grade::

    PASS clk_bb margins: 0.085 ns above 2.0 and 0.060 ns below 2.7, at least 0.050 at both
    PASS xprop: 1340 output samples at clk_bb 6.4000 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns
    equivalence-release: the RTL equals release 1.2's patched copy but for the points of checks/release21_cuts.txt
    9 of 9 events equal and passed
    control: 3 of 3 runs passed on the unplanted RTL at clk_bb 6.4 ns in 5 s
    planted faults: 8 of 8 checks failed on their own fault at clk_bb 6.4 ns in 13 s
    PASS grades: 339 commands alike but for 7 periods and bounds, 16 of them derived from the grades' periods
    PASS power breakdown: 129,023 instances in 30 kinds and 18 units, 71.55 mW

3 Hand-off, twins, sweep and spare trial
========================================

``make handoff`` wrote every view of both grades from the one final
database, and ``make check-handoff`` passed for both, with the
abstract's pins and the region tables equal to the committed copies.
Every failing twin found its planted fault::

    PASS lef pins: size 3343.2 x 680.4 um and 112 pins with their shapes equal to tests/cases/release12_lef_pins.txt
    check-handoff: every view passed
    check-handoff-fails: every planted fault was found
    equivalence-release-fails: both planted differences were found
    planted faults: 10 of 10 assertions failed on their own fault at clk_bb 7.2727 ns in 13 s
    power-events-fails: the comparison and both rules of the bench found their planted faults
    power-breakdown-fails: every planted fault was found

``make path-classes`` gave the classes of run R33 (specification, Table
15), the buffer read first at +0.447 ns at 6.4 ns. ``make bench-sweep``
repeated run R34's sweep from the clean checkout::

    bench sweep: 432 of 432 runs passed over 9 periods and seeds 1,2,3,4 in 175 s, relock 9 to 23 used markers

``make spare-trial`` and ``make signoff-spare-trial`` judged the
metal-only trial of run R32 again, now with this bench. Both trial
configurations gave SIGNOFF PASS, each with its frozen items unchanged,
and the layout checks on the trial's DEF passed at both grades::

    PASS  frozen       6 of 6 items passed, 156 s
    SIGNOFF PASS dimity_asrc_spare_trial: 32 passed; not applicable: rebuilt, levels
    PASS  frozen       6 of 6 items passed, 182 s
    SIGNOFF PASS dimity_asrc_156m_spare_trial: 32 passed; not applicable: rebuilt, levels
    PASS spares used: all 3 listed spares in use, spare_g10_inv, spare_g10_inv4, spare_g10_flop0

The trial took 64 minutes for both grades. The final DEF read md5
20a5188c at the end of the run as at its start.

Continuous integration from a clean clone of commit 6bd9772 with an
empty HOME passed its 17 steps in 7.7 minutes, the bench's checks and
their planted faults among them.

4 Open
======

Nothing is open in sign-off at either grade. The open items of the
design are listed in the specification, Section 13, and in the
integration notes, Section 11.
