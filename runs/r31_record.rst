.. ====================================================================
.. r31_record.rst
.. Recorded figures of the release 2.1 build at both grades
.. ====================================================================

==============================================
R31 Release 2.1 Build, Both Grades, Recorded
==============================================

Release 2.1 recovers workload power at both grades by reading the
coefficient banks and the elastic buffers only when the held word may
have changed (specification, Section 16). ``make record`` ran on the
project's own build (8 threads) at commit 853029e, with the pending
row's key widened to the grade's spare trial configuration, and
runs/signoff.csv and the power tables were committed from it (commit
dfcd18d). The 137.5 MHz configuration gave SIGNOFF PASS and the
156.25 MHz one SIGNOFF OPEN, open only on its mutant draw, with every
own check passing at both grades. The flow and both sign-offs with
their own checks took 51 minutes.

1 Baseline
==========

``make power-breakdown`` was first run on release 2.0's clean-checkout
sign-off (run R30). runs/power_r30_dimity_asrc.rst and
runs/power_r30_dimity_asrc_156m.rst give its power by kind, by unit and
by macro access, generated from sign-off's per-instance power, the final
DEF and the workload's activity (156.25 MHz lines)::

    Macro u_coef.u_coef_a0                       1     7.76      0.00  7.76
    Macro u_eb0.u_ram                            1     9.92      0.00  9.92
    Flops, clk_bb region chan_i              1,331    10.84      1.20 12.04
    Clock tree, region chan_i                  206     1.15      1.87  3.02
    Total                                  129,258    75.38     16.74 92.19
    u_coef.u_coef_a0 A    coef_a       1,000.0 1,000.0     0.0
    u_eb0.u_ram      B    chan_i       1,000.0 1,000.0     0.0

The live bank was read at every edge, although its address changes
about once in 13 cycles at 300 ppm, and each buffer read its word at
every edge, although the window takes a new one every second cycle.
The remedies follow that order.

2 Layout
========

Synthesis gives 33,646 cells, 203 more than release 2.0, for the read
control of the two banks and the buffers' held words; the checker
modules leave no cell. The first build met timing (setup +0.443 ns at
6.4 ns) but the latest clk_bb pin, a coef_a capture flop, lay 29 ps under
2.7 ns on the extracted layout::

    Clock: clk_bb window 2.066 to 2.643 ns after the trim, margins 0.066 and 0.057   (global routes)
    FAIL clk_bb margins: 0.113 ns above 2.0 and 0.030 ns below 2.7, at least 0.050 at both

The root trim on the global routes had read the routed clock 28 to 47 ps
early. The ECO stage now measures the window on the extracted routes and
sizes the last two root buffers where a margin is under 60 ps::

    ECO: clk_bb window 2.113 to 2.671 ns, margins 0.113 and 0.029
    ECO: root buffers sg13g2_buf_8 and sg13g2_buf_16 from sg13g2_buf_4 and sg13g2_buf_8, -0.029 ns for a shift of -0.042 ns
    ECO: after the round clk_bb window 2.085 to 2.640 ns, margins 0.085 and 0.060

Two cells were resized and three nets routed again, with no router
violation. The coef_a gate enable, whose path now starts at the NCO's
phase register, keeps +3.784 ns at 6.4 ns.

3 Sign-off
==========

Report excerpt of the 137.5 MHz grade::

    PASS  mutants      2 of 2 items passed
            all 86.667 % (at least 85), 26 of 30 caught
            control 100 % (at least 70), 20 of 20 caught
    PASS  drc          3 of 3 items passed, 1278 s   (862 KLayout rules)
    figures: synth_cells=33646 placed_cells=39328 power_mw=59.593 period_ns=7.2727
             setup_slack_ns=1.320244 hold_slack_ns=0.067436 ir_drop_pct=0.0866
    SIGNOFF PASS dimity_asrc: 30 passed; not applicable: frozen, rebuilt, levels, record

and of the 156.25 MHz grade::

    FAIL  mutants      1 of 2 items passed   (open: the pending row)
            all: 83.333 % (at least 85), 25 of 30 caught
            survivor 16: u_regs.gate_en_chan_q stuck at 1 at pin GATE of u_cg_chan_q.u_icg
            survivor 25: u_coef.fetch_next[1] stuck at 0 in the logic of u_coef.gate_en
    figures: power_mw=71.553 period_ns=6.4 setup_slack_ns=0.44755 hold_slack_ns=0.067436
             ir_drop_pct=0.0987
    SIGNOFF OPEN dimity_asrc_156m (not signed off): 29 passed; open: mutants

The worst paths of each mode, from each run's slack items::

    137.5  setup/func/slow   1.3202 ns  u_eb1.u_ram.u_macro/B_DOUT[16] to u_eb1.rd_word[16]$_DFF_P_/D
    156.25 setup/func/slow   0.44755 ns u_eb1.u_ram.u_macro/B_DOUT[16] to u_eb1.rd_word[16]$_DFF_P_/D
    both   hold/func/fast    0.08334 ns u_lock.read_stage[0]$_DFF_PN0_/Q to u_chan_q.coef_transit[107]$_DFF_P_/SCD
    both   hold/func/slow    0.201 ns   u_coef.b_data[3]$_DFFE_PP_/Q to u_coef.u_coef_b0.u_macro/A_DIN[3]
    both   setup/shift/slow  9.5086 ns  scan_in[7] to u_ring.req_wdata[5]$_DFFE_PP_/SCD
    both   hold/shift/fast   0.067436 ns u_link_rx.coarse_gray[1]$_DFF_PN0_/Q to u_nco.u_sync_coarse1.sync_stage[0]$_DFF_PN0_/D

Own checks at the faster grade (at the block's grade the enables keep
0.873 ns more and the runs are at 7.2727 ns)::

    PASS clk_bb margins: 0.085 ns above 2.0 and 0.060 ns below 2.7, at least 0.050 at both
    PASS enable coef_a: setup slack 3.784 ns at u_cg_coef_a.u_icg/GATE
    PASS gated share: 3602 of 4005 clk_bb flops (89.9%) behind the five gates, limit 85%
    PASS clock_slew func slow: worst 0.164 ns at clkbuf_2_0_0__00441_/A (buffer), limit 0.20 ns
    PASS xprop: 1340 output samples at clk_bb 6.4000 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns
    equivalence-release: the RTL equals release 1.2's patched copy but for the points of checks/release21_cuts.txt
    control: 3 of 3 runs passed on the unplanted RTL at clk_bb 6.4 ns
    9 of 9 events equal and passed
    PASS grades: 339 commands alike but for 7 periods and bounds, 16 of them derived from the grades' periods

4 Power
=======

Table 1 gives the power by kind and the reads per 1,000 cycles of both
releases (runs/power_r30_*.rst and runs/power_r31_*.rst).

Table 1. Workload power at the typical corner, mW

================================== ========== ========== ========== ==========
Kind                               R30,       R31,       R30,       R31,
                                   137.5 MHz  137.5 MHz  156.25 MHz 156.25 MHz
================================== ========== ========== ========== ==========
Coefficient macros                 13.66      0.10       15.52      0.24
Elastic buffer macros              17.46      13.94      19.84      15.84
Flops, spare flops included        27.75      27.06      32.92      32.24
Clock tree buffers and gates       10.40      9.79       11.82      11.18
Other logic, log macro, leakage    8.73       8.70       12.09      12.05
Total                              78.00      59.59      92.19      71.55
Coefficient reads per 1,000 cycles 1,000      46.2       1,000      69.6
Buffer reads per 1,000 cycles      1,000      500.1      1,000      500.2
================================== ========== ========== ========== ==========

The target of 66.3 and 78.4 mW is met by 6.7 and 6.9 mW. Each remedy's
saving, from the two breakdowns:

- Coefficient reads: 14.94 mW at 137.5 MHz and 16.71 mW at 156.25 MHz,
  of which the two live macros give 13.56 and 15.28 mW, the coef_a
  region's flops 0.72 and 0.74 mW, and its tree 0.66 and 0.69 mW.
- Buffer reads: 3.52 and 4.00 mW.
- The rest of the layout moved by +0.05 and +0.07 mW.
- Paired buffer writes and a smaller clock tree were not made, for the
  reasons of the specification, Section 16.3.

The reads per 1,000 cycles differ between the grades because the
workload's index stands still for the part of the window before the
integrator first moves, which depends on the period. The static drop
on VDD rose from 0.082% to 0.087% at 137.5 MHz and from 0.093% to
0.099% at 156.25 MHz, at the clk_link root buffer beside the north edge
(1.04 and 1.18 mV), while VSS fell from 0.075% to 0.055% and from
0.086% to 0.062%. The decap droop estimate falls from 68 mV to 63 and
67 mV.

5 Mutants
=========

Mutant 25 holds bank B's fetch_next at 0 in the gate enable, so that a
fetch on a phase step loses its address edge and bank B keeps the word
of the last phase. It survives at both grades: the frozen bench never
checks outputs while bank B is live across a phase step. In the bench's
own simulator runs coef_gate_b_needed and coef_word_current fail on it
(test=bank_swap,seed=3, the case signoff_mutant_25 of ``make
check-assertions-fails``), but sign-off's mutant runs simulate a netlist
of the mutated RTL, which carries no assertion. That was shown with an
assertion that always fails: every bench run failed on it, while the
mutant check's unmutated runs passed. A checker module of assertions
alone, listed under ``[[mutants.keep]]`` to run as written, was refused
(``keep/coef_checks: the design has 0 instances of this module``),
because sign-off's reader drops a module without outputs. At 137.5 MHz
the draw still catches 26 of 30. At 156.25 MHz mutant 16 survives as in
release 2.0, so the draw catches 25 of 30 against 26, and the pending
row of the grade starts with 'tool:'.

6 Not run or not checked
========================

The assertions do not run in sign-off's gate-level and mutant runs. The
power-event bench ran at both grades within ``make signoff``; it does not
count for sign-off's coverage or mutants. No paired buffer write and no
clock tree change was built, so their savings are the estimates of the
specification.
