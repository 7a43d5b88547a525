.. ====================================================================
.. r33_release.rst
.. Release 2.1 from a clean checkout, both grades
.. ====================================================================

==============================================
R33 Release 2.1, Clean Checkout, Both Grades
==============================================

Release 2.1 is commit 8ef08bb. A clean clone of it, with an empty build
folder and beside the specification's lock, ran ``make signoff
SIGNOFF_ARGS=--release`` on eight threads (39 minutes for both
configurations with their own checks), then ``make handoff``, ``make
check-handoff`` and ``make check-handoff-fails``, the failing twins of
the grade checks, of the proof against release 1.2, of the assertions,
of the power-event bench and of the power breakdown, and ``make
path-classes``. Both configurations judged the same final DEF and GDS,
which equal the recorded build's byte for byte (run R31, md5 20a5188c),
and every figure equals run R31's.

The 137.5 MHz configuration gave SIGNOFF PASS with the release bars. The
156.25 MHz configuration gave SIGNOFF FAIL on its mutant draw alone (25
of 30 against 26), because the release bars allow no open row and the
row of that draw is a fault of the command (run R31, Section 5). Every
own check passed at both grades, and ``make signoff`` therefore ended
with its failure line for the faster grade's configuration.

1 Sign-off
==========

Report excerpt of the 137.5 MHz grade::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 109 s
    PASS  slack        39 of 39 items passed, 146 s
    PASS  drc          3 of 3 items passed, 658 s      (590 KLayout rules)
    PASS  mutants      2 of 2 items passed, 790 s
            all 86.667 % (at least 85), 26 of 30 caught
    PASS  ir           2 of 2 items passed, 842 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=33646 power_mw=59.593 period_ns=7.2727 setup_slack_ns=1.320244 hold_slack_ns=0.067436
    SIGNOFF PASS dimity_asrc: 31 passed; not applicable: frozen, rebuilt, levels

and of the 156.25 MHz grade::

    FAIL  mutants      1 of 2 items passed, 814 s
            fail all: 83.333 % (at least 85), 25 of 30 caught [open: tool: ...]
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=71.553 period_ns=6.4 setup_slack_ns=0.447545 hold_slack_ns=0.067436
    SIGNOFF FAIL dimity_asrc_156m (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The worst paths of each mode at both grades are those of run R31::

    137.5  setup/func/slow   1.3202 ns  u_eb1.u_ram.u_macro/B_DOUT[16] to u_eb1.rd_word[16]$_DFF_P_/D
    156.25 setup/func/slow   0.44755 ns u_eb1.u_ram.u_macro/B_DOUT[16] to u_eb1.rd_word[16]$_DFF_P_/D
    both   hold/func/fast    0.08334 ns u_lock.read_stage[0]$_DFF_PN0_/Q to u_chan_q.coef_transit[107]$_DFF_P_/SCD
    both   hold/shift/fast   0.067436 ns u_link_rx.coarse_gray[1]$_DFF_PN0_/Q to u_nco.u_sync_coarse1.sync_stage[0]$_DFF_PN0_/D

The own checks at each grade::

    PASS clk_bb margins: 0.085 ns above 2.0 and 0.060 ns below 2.7, at least 0.050 at both
    PASS xprop: 1196 output samples at clk_bb 7.2727 ns, none unknown after reset
    PASS xprop: 1340 output samples at clk_bb 6.4000 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns
    equivalence-release: the RTL equals release 1.2's patched copy but for the points of checks/release21_cuts.txt
    control: 3 of 3 runs passed on the unplanted RTL at clk_bb 6.4 ns
    9 of 9 events equal and passed
    PASS grades: 339 commands alike but for 7 periods and bounds, 16 of them derived from the grades' periods
    PASS power breakdown: 129,023 instances in 30 kinds and 18 units, 71.55 mW

2 Hand-off and twins
====================

``make handoff`` wrote every view of both grades from the one final
database, and ``make check-handoff`` passed for both::

    PASS liberty func/slow: 207 port checks, largest gap +6.76 ps at scan_out[1] max, tolerance 10 ps
    PASS regions: the table matches
    PASS lef pins: size 3343.2 x 680.4 um and 112 pins with their shapes equal to tests/cases/release12_lef_pins.txt
    check-handoff: every view passed

The abstract's pins and the pin table equal release 2.0's, which equal
release 1.2's, and the region tables at both clocks equal the committed
copies (runs/clock_regions.rst and runs/clock_regions_156m.rst). Every
failing twin found its planted fault::

    check-handoff-fails: every planted fault was found
    equivalence-release-fails: both planted differences were found
    planted faults: 10 of 10 assertions failed on their own fault at clk_bb 7.2727 ns in 21 s
    power-events-fails: the comparison and both rules of the bench found their planted faults
    power-breakdown-fails: every planted fault was found

``make path-classes`` timed the final DEF with sign-off's extraction at
each grade. The classes are Table 15 of the specification. The
multiplier stage comes within 2 ps of the buffer read at 6.4 ns::

    == dimity_asrc_156m
    sram_read_buffer             +0.447     +1.729     +4.827
    multiplier                   +0.449     +0.156     +0.460
    gate_enable                  +3.631     +0.546     +1.411
    all                          +0.447     +0.083     +0.201

3 Open
======

The 156.25 MHz grade is not signed off with the release bars. Its
mutant draw catches 25 of 30: mutant 16, which the frozen bench misses
at 6.4 ns as in release 2.0, and mutant 25, which the RTL's assertions
catch but sign-off's mutant runs do not carry. Every other check of that
grade passed with the release bars. The other open items are listed in
the specification, Section 13, and in the integration notes, Section 11.
