.. ====================================================================
.. r10_release.rst
.. Release 1.0 sign-off and hand-off from a clean checkout
.. ====================================================================

=====================================
R10 Release 1.0 from a Clean Checkout
=====================================

``make signoff``, ``make handoff`` and ``make check-handoff`` ran one
after the other in a fresh clone of commit dd32409 on 8 threads. Against
R09 the flow adds the shift-mode hold repair of commit 6d734d6. The flow
rebuilt every stage from the RTL, and sign-off with the block's own checks
took 27.5 minutes, DRC with the extra rules being the longest check
(1,359 s). The hand-off views took 28 s and their checks 2.4 minutes.

Report excerpt::

    PASS  slack        39 of 39 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 133 s
    PASS  lvs          12 of 12 items passed, 669 s
    PASS  gatesim      24 of 24 items passed, 669 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1359 s
    figures: ... synth_cells=32811 die_area_um2=2.2747e+06 core_area_um2=2.2152e+06
             cell_area_um2=5.8706e+05 wire_length_um=2.152e+06 power_mw=78.043
             period_ns=7.2727 setup_slack_ns=1.126 hold_slack_ns=0.054201
    SIGNOFF PASS dimity_asrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone that has no locked copy beside
it; it passed in R09 in the project's own checkout. The record check
compared the 17 figures with those that R09 wrote and passed. The worst
paths were::

    setup/func/slow_1p08V_125C : 1.126 ns, u_chan_i.group_sum[1][1]$_DFF_P_/Q to u_chan_i.rounded[18]$_DFF_P_/D
    hold/func/fast_1p32V_m40C  : 0.054201 ns, u_eb1.write_data[8]$_DFFE_PP_/Q to u_eb1.u_ram.u_macro/A_DIN[24]
    hold/shift/fast_1p32V_m40C : 0.083304 ns, u_lock.ram_men$_DFF_PN0_/Q to u_chan_q.coef_transit[72]$_DFF_P_/SCD

Every own check passed::

    PASS utilization: 53.42% against 52% +/- 3 points
    PASS clk_bb late: latest 2.634 ns at u_chan_q.product_low[7][15]$_DFF_P_/CLK, limit 2.7, 0 pins over
    PASS clk_bb early: earliest 2.121 ns at u_coef.u_coef_b1.u_macro/A_CLK, limit 2.0, 0 pins under
    PASS clk_link late: latest 2.611 ns at u_eb1.write_data[1]$_DFFE_PP_/CLK, limit 2.7
    PASS gated share: 3572 of 3939 clk_bb flops (90.7%) behind the five gates, limit 85%
    PASS clock_slew func slow: worst 0.174 ns at clkbuf_1_1_0_clk_link/A (buffer), limit 0.20 ns, 0 of 5719 pins over
    PASS clock_slew shift fast: worst 0.075 ns at clkbuf_1_1_0_clk_link/A (buffer), limit 0.20 ns, 0 of 5719 pins over
    PASS tm2_spacing: no wide line with a neighbour within 20 um over 50 um
    PASS scan shift: 8 chains, 913 cycles at 50 MHz
    PASS xprop: 1200 output samples, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 6484 outputs checked

The checks of the views passed: 110 port bits of the abstract on their
edges and layers with nothing on TopMetal2, 38,144 cells in the
simulation netlist and 89,735 physical cells more in the LVS netlist,
every loaded net annotated at each corner, the hand-off constraints
reproducing sign-off's slack between registers to 1 ps and on port paths
to 17 ps at every mode and corner, and the timing models within 5.73 ps
of the block at the ports.

Table 1 compares R09 with this run.

Table 1. R09 against R10

============================ ================== ==================
Figure                       R09 (ce65d3a)      R10 (dd32409)
============================ ================== ==================
Verdict                      PASS               PASS
Setup, slow (ns)             +1.126             +1.126
Hold, worst (ns)             +0.016 (shift)     +0.054 (func)
Hold, shift, fast (ns)       +0.016             +0.083
Power, workload (mW)         78.03              78.04
Placed cell area (um2)       586,737            587,060
IR drop VDD, VSS             0.085%, 0.067%     0.085%, 0.068%
Mutants, all and control     27/30, 20/20       27/30, 19/20
Decap cells                  73,005             72,979
DRC, LVS, antennas           0, pass, 0         0, pass, 0
============================ ================== ==================

The control mutant figure moves between runs because mutant 94 is
sometimes proved equivalent within its minute and sometimes left a
survivor. Not run here: the -fails twins of the own checks and of the
view checks, which were each run once when written, and the kit's
density rules, which sign-off's DRC does not check.
