.. ====================================================================
.. r30_release.rst
.. Release 2.0 from a clean checkout, both grades
.. ====================================================================

==============================================
R30 Release 2.0, Clean Checkout, Both Grades
==============================================

Release 2.0 is commit 5998054. A clean clone of it, with an empty build
folder and beside the specification's lock, ran ``make signoff
SIGNOFF_ARGS=--release`` on eight threads (31.4 minutes for both
configurations with their own checks), then ``make handoff``, ``make
check-handoff`` and ``make check-handoff-fails``, the failing twins of
the grade checks and of the proof against release 1.2, and ``make
path-classes``. Every step passed. Both configurations judged the same
final DEF and GDS, which equal the recorded build's byte for byte (run
R28, md5 b59ff97a), and every figure equals run R28's.

1 Sign-off
==========

Report excerpt of the 137.5 MHz grade::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 62 s
    PASS  slack        39 of 39 items passed, 86 s
    PASS  drc          3 of 3 items passed, 500 s      (590 KLayout rules)
    PASS  mutants      2 of 2 items passed, 681 s
    PASS  ir           2 of 2 items passed, 754 s
    PASS  faults       4 of 4 items passed, 39 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=33443 power_mw=77.997 period_ns=7.2727 setup_slack_ns=1.33819 hold_slack_ns=0.074697
    SIGNOFF PASS dimity_asrc: 31 passed; not applicable: frozen, rebuilt, levels

and of the 156.25 MHz grade::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=92.189 period_ns=6.4 setup_slack_ns=0.465491 hold_slack_ns=0.074697
    SIGNOFF PASS dimity_asrc_156m: 31 passed; not applicable: frozen, rebuilt, levels

Both ran with the release bars, so nothing was open. The two rows of
signoff/pending are the project's own, faults of the frozen bench that
no run at either grade's period shows (run R28).

The worst paths of each mode at both grades::

    137.5  setup/func/slow_1p08V_125C  : 1.3382 ns, u_eb0.u_ram.u_macro/B_DOUT[15] to u_eb0.rd_word[15]$_DFF_P_/D
    156.25 setup/func/slow_1p08V_125C  : 0.46549 ns, u_eb0.u_ram.u_macro/B_DOUT[15] to u_eb0.rd_word[15]$_DFF_P_/D
    both   hold/func/slow_1p08V_125C   : 0.20838 ns, u_coef.b_slot[1]$_DFFE_PP_/Q to u_coef.u_coef_b0.u_macro/A_BM[17]
    both   hold/func/fast_1p32V_m40C   : 0.077139 ns, scan_in[3] to u_coef.b_capture_lower[2]$_DFF_P_/SCD
    both   setup/shift/slow_1p08V_125C : 9.8372 ns, scan_in[1] to u_coef.a_capture_lower[61]$_DFF_P_/SCD
    both   hold/shift/fast_1p32V_m40C  : 0.074697 ns, scan_in[3] to u_coef.b_capture_lower[2]$_DFF_P_/SCD

The own checks at each grade::

    PASS clk_bb margins: 0.073 ns above 2.0 and 0.079 ns below 2.7, at least 0.050 at both
    PASS enable coef_a: setup slack 4.765 ns at u_cg_coef_a.u_icg/GATE          (137.5 MHz)
    PASS enable coef_a: setup slack 3.892 ns at u_cg_coef_a.u_icg/GATE          (156.25 MHz)
    PASS clock_slew func slow: worst 0.144 ns at u_chan_i.product_low[6][16]$_DFF_P_/CLK (flop), limit 0.20 ns
    PASS xprop: 1196 output samples at clk_bb 7.2727 ns, none unknown after reset
    PASS xprop: 1340 output samples at clk_bb 6.4000 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 23058 outputs checked at clk_bb 7.2727 ns
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns
    equivalence-release: the RTL equals release 1.2's patched copy
    PASS grades: 339 commands alike but for 7 periods and bounds, 16 of them derived from the grades' periods

The worst slack by class at both grades, timed on the final DEF with
sign-off's own extraction at each corner, is Table 15 of the
specification. The binding classes at 6.4 ns are the buffer read
(+0.465 ns), the coefficient read (+0.519 ns) and the loop filter
(+0.524 ns).

2 Region tables
===============

Table 1 sets the region table at both clocks beside release 1.3's (run
R27). Insertion and skew are one at both grades, and each enable slack
is 0.873 ns lower at 156.25 MHz.

Table 1. Regions against release 1.3 (slow corner, ns)

====== ============= ============= ============= ============= ============
Region Early min     Late max      Enable slack  Enable slack  Enable slack
       2.0 (1.3)     2.0 (1.3)     1.3           2.0, 137.5    2.0, 156.25
====== ============= ============= ============= ============= ============
chan_i 2.118 (2.113) 2.595 (2.580) 5.131         4.977         4.104
chan_q 2.073 (2.119) 2.538 (2.558) 4.822         5.036         4.163
coef_a 2.193 (2.195) 2.621 (2.608) 5.060         4.765         3.892
coef_b 2.183 (2.151) 2.608 (2.568) 5.037         5.588         4.716
loop   2.121 (2.093) 2.569 (2.547) 5.192         5.328         4.456
free   2.292 (2.230) 2.575 (2.530) --            --            --
====== ============= ============= ============= ============= ============

The earliest pin is now the chan_q buffer memory's clock at 73 ps above
2.0 ns (93 ps in release 1.3), and the latest a coef_a capture register
at 79 ps below 2.7 ns (92 ps).

3 Power
=======

Table 2 gives power on the workload at the typical corner and the static
drop at each grade.

Table 2. Power at both clocks

============================ ============ ============ ============
Figure                       1.3 (R27)    2.0, 137.5   2.0, 156.25
============================ ============ ============ ============
Total (mW)                   77.86        78.00        92.19
Memories (mW)                --           31.27        35.54
Clock (mW)                   --           10.41        11.82
Static drop, VDD, VSS (%)    0.064, 0.059 0.082, 0.075 0.093, 0.086
============================ ============ ============ ============

4 Hand-off
==========

``make handoff`` wrote one GDS, LEF, pair of netlists and set of SPEF,
and for each grade the constraints of both modes, twelve timing models
(two grades, two modes, three corners) and the region table. ``make
check-handoff`` passed every view, 66 constraint comparisons against the
grade's own sign-off and 12 model comparisons::

    PASS sdc func/slow/setup: 1.3382 ns against sign-off 1.3382 ns (-0.0000, tolerance 0.001)
    PASS sdc func/slow/setup: 0.4655 ns against sign-off 0.4655 ns (-0.0000, tolerance 0.001)
    PASS liberty func/slow: 207 port checks, largest gap +5.72 ps at scan_out[2] max, tolerance 10 ps
    PASS regions: the table matches
    PASS lef pins: size 3343.2 x 680.4 um and 112 pins with their shapes equal to tests/cases/release12_lef_pins.txt
    check-handoff: every view passed

and ``make check-handoff-fails`` found every planted fault, among them
the faster grade's constraints checked against the block's sign-off
(setup 0.4655 against 1.3382 ns) and the faster grade's region table
against the block's.

Not run in this release run: the spare trial (run R29) and CI, which
passed on the same commit in 4.0 minutes from a clean clone with an
empty HOME.
