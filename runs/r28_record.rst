.. ====================================================================
.. r28_record.rst
.. Recorded figures of the release 2.0 build at both grades
.. ====================================================================

==============================================
R28 Release 2.0 Build, Both Grades, Recorded
==============================================

Release 2.0 builds the layout of release 1.3's RTL with the 156.25 MHz
grade's constraints and signs it off at both grades. ``make record`` ran
on the project's own build (8 threads) at commit 46aff72, and
runs/signoff.csv was committed from it (commit 3333f38). Each configuration gave
SIGNOFF PASS with every own check at its own clock, and the two grades'
constraints passed their comparison. The flow took under a minute, and
both sign-offs with their own checks 51 minutes.

1 Flow at 6.4 ns
================

Synthesis at 6.4 ns gave 33,443 cells against 32,898 at 7.2727 ns. The
first build stopped in the ECO stage on three clock transition misses
at the routed extraction::

    clkbuf_0__00440_/X        0.20    0.21   -0.01 (VIOLATED)
    clkbuf_1_0_0__00440_/A    0.20    0.21   -0.01 (VIOLATED)
    ECO: after the round func setup +0.459 ns (0 short), func hold +0.049 ns (0 short), func limits 3, ...

The loop region's tree root was a buf_2 beside its gate driving two
buf_16 about 100 um away. The tree builder's estimate met the limit, and
the placement estimate read 0.181 ns, so the routed edge came out 16%
slower. The clock tree stage now upsizes every tree buffer above 0.16 ns
at the placement estimates (CLOCK_SLEW_SIZING). One buffer was raised,
and the worst clock pin reads 0.144 ns at slow on the final layout.

The memory lead was built again at 0.15 and 0.25 ns beside the 0.2 ns
layout, from the same RTL and constraints (specification, Table 7).
0.15 ns costs 0.15 ns of read slack, and 0.25 ns gains nothing on the
read, leaves +0.032 ns of fast hold and 46 ps to the window's ceiling,
so 0.2 ns stays. The extracted window margins are 73 and 79 ps, over the
50 ps that the clock tree check asks, so the root trim on the global
routes needed no second trim on the extracted database.

2 Sign-off
==========

Report excerpt of the 137.5 MHz grade::

    PASS  slack        39 of 39 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 908 s
    PASS  drc          3 of 3 items passed, 1300 s   (862 KLayout rules)
    PASS  faults       4 of 4 items passed, 87 s
    figures: synth_cells=33443 placed_cells=39665 power_mw=77.997 period_ns=7.2727
             setup_slack_ns=1.33819 hold_slack_ns=0.074697 ir_drop_pct=0.0824
    SIGNOFF PASS dimity_asrc: 30 passed; not applicable: frozen, rebuilt, levels, record

and of the 156.25 MHz grade::

    PASS  bench        17 of 17 items passed, 113 s
    PASS  slack        39 of 39 items passed, 119 s
    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught
            control 100 % (at least 70), 20 of 20 caught
    PASS  faults       4 of 4 items passed, 90 s
    figures: power_mw=92.189 period_ns=6.4 setup_slack_ns=0.465491 hold_slack_ns=0.074697
             ir_drop_pct=0.0933 max_delays_ns=32.798
    SIGNOFF PASS dimity_asrc_156m: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst paths of each mode, from each run's slack items::

    137.5  setup/func/slow   1.3382 ns  u_eb0.u_ram.u_macro/B_DOUT[15] to u_eb0.rd_word[15]$_DFF_P_/D
    156.25 setup/func/slow   0.46549 ns u_eb0.u_ram.u_macro/B_DOUT[15] to u_eb0.rd_word[15]$_DFF_P_/D
    both   hold/func/fast    0.077139 ns scan_in[3] to u_coef.b_capture_lower[2]$_DFF_P_/SCD
    both   hold/func/slow    0.20838 ns u_coef.b_slot[1]$_DFFE_PP_/Q to u_coef.u_coef_b0.u_macro/A_BM[17]
    both   setup/shift/slow  9.8372 ns  scan_in[1] to u_coef.a_capture_lower[61]$_DFF_P_/SCD
    both   hold/shift/fast   0.074697 ns scan_in[3] to u_coef.b_capture_lower[2]$_DFF_P_/SCD

Own checks at the faster grade (at the block's grade the enables keep
0.873 ns more and the runs are at 7.2727 ns)::

    PASS clk_bb margins: 0.073 ns above 2.0 and 0.079 ns below 2.7, at least 0.050 at both
    PASS enable coef_a: setup slack 3.892 ns at u_cg_coef_a.u_icg/GATE
    PASS gated share: 3601 of 3999 clk_bb flops (90.0%) behind the five gates, limit 85%
    PASS clock_slew func slow: worst 0.144 ns at u_chan_i.product_low[6][16]$_DFF_P_/CLK (flop)
    PASS xprop: 1340 output samples at clk_bb 6.4000 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns
    equivalence-release: the RTL equals release 1.2's patched copy
    PASS grades: 339 commands alike but for 7 periods and bounds, 16 of them derived from the grades' periods

The worst slack by class at both grades, on the final DEF with
sign-off's own extraction, is Table 15 of the specification (``make
path-classes``). Power is 78.0 mW at 137.5 MHz and 92.2 mW at
156.25 MHz on the workload, with a static drop of 0.082% and 0.093%.

3 Against release 1.3
=====================

Table 1 compares the recorded figures with release 1.3's (run R27).

Table 1. Release 2.0 against release 1.3

=============================== =========== =========== ===========
Figure                          1.3 (R27)   2.0, 137.5  2.0, 156.25
=============================== =========== =========== ===========
Setup, func, slow               +1.321 ns   +1.338 ns   +0.465 ns
Hold, worst of both modes       +0.057 ns   +0.075 ns   +0.075 ns
Cells after synthesis           32,898      33,443      33,443
Placed cells                    38,871      39,665      39,665
Window margins                  93, 92 ps   73, 79 ps   73, 79 ps
Worst enable slack              +4.822 ns   +4.765 ns   +3.892 ns
Clock transition, slow          0.164 ns    0.144 ns    0.144 ns
Power on the workload           77.86 mW    78.00 mW    92.19 mW
Static drop, VDD                0.064%      0.082%      0.093%
Mutants, all and control        27, 20      27, 20      26, 20
=============================== =========== =========== ===========

4 Found beside the run
======================

Mutant 16 (u_cg_chan_q's enable stuck at 1) survives at 6.4 ns, as it
did before the bench was frozen. The one test that switches both
channels while tracking (test=track_minus) meets it only where Q's extra
edge falls on the NCO's word advance. Its schedule comes from the random
source that the link data also draw from, so it moves with the period.
At 6.4 ns all three such switches fall on the other parity (the ports
are unchanged there), while at 7.2727 ns four of six catch it. Sweeping
the period from 6.0 to 7.5 ns, 15 of 18 periods catch it. The mutant
does change two Q outputs at 6.4 ns, on a switch of Q alone, which no
bench rule checks (specification, Section 15.3).

The same sweep showed two faults of the frozen bench, both listed in
signoff/pending. test=track_minus reads STATUS 16 markers after a
silence that the 40 ns ring times, and the design relocks after 8 to 19
markers, so the unmutated RTL fails that read at 6.10, 6.80, 6.85 and
7.40 ns and locks one to three markers later. At the two grades' periods
40 seeds pass, two of them with only 12 cycles to spare at 7.2727 ns.
With seed 7 at 7.20 and 7.25 ns the bench rejects a correct logged phase
error, because its matching keeps the first of several phases that fit.

A first reading of the path classes ran the flow's stages again with the
block's grade: the class target exported GRADE, and make passes a
target's exported settings to its prerequisites. The final DEF then
equalled release 1.3's (md5 176d48ff). The classes now set the grade for
their own session only, each stage's stamp holds the grade, and the
rebuilt final DEF equals this run's (md5 b59ff97a).

Not run here: the hand-off views and their checks, and the spare trial,
which follow in the next runs.
