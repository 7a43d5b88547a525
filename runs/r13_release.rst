.. ====================================================================
.. r13_release.rst
.. Release 1.0 sign-off and hand-off from a clean checkout
.. ====================================================================

=====================================
R13 Release 1.0 from a Clean Checkout
=====================================

``make signoff``, ``make handoff`` and ``make check-handoff`` ran one
after the other in a fresh clone of commit a12e1e8 on 8 threads. Against
R10 and R11 the commit adds the timing ECO stage (R12), keeps func and
shift side by side in global routing, and runs the scan shift check on
the four-state simulator. The flow rebuilt every stage from the RTL, and
sign-off with the block's own checks took 25.6 minutes, DRC with the
extra rules being the longest check (1,391 s). The views took 42 s and
their checks 2.2 minutes.

The ECO stage found nothing to fix and passed the routed database on::

    ECO: nothing to fix, routed database kept as it was; func setup +1.131 ns (0 short),
    func hold +0.079 ns (0 short), func limits 0, shift setup +9.233 ns (0 short),
    shift hold +0.088 ns (0 short), shift limits 0

Report excerpt::

    PASS  lvs          12 of 12 items passed, 420 s
    PASS  routing      6 of 6 items passed, 536 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=32811 cell_area_um2=5.8707e+05 wire_length_um=2.1519e+06
             power_mw=78.043 period_ns=7.2727 setup_slack_ns=1.1202 hold_slack_ns=0.058147
    SIGNOFF PASS dimity_asrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone with no locked copy beside
it, and passed in the project's own checkout (R09). The worst paths
were::

    setup/func/slow_1p08V_125C : 1.1202 ns, u_chan_i.group_sum[1][1]$_DFF_P_/Q to u_chan_i.rounded[18]$_DFF_P_/D
    hold/func/fast_1p32V_m40C  : 0.058147 ns, u_eb1.write_data[8]$_DFFE_PP_/Q to u_eb1.u_ram.u_macro/A_DIN[24]
    hold/shift/fast_1p32V_m40C : 0.078671 ns, u_lock.ram_men$_DFF_PN0_/Q to u_chan_q.coef_transit[72]$_DFF_P_/SCD

Every own check passed::

    PASS utilization: 53.42% against 52% +/- 3 points
    PASS clk_bb late: latest 2.639 ns at u_chan_q.product_low[7][15]$_DFF_P_/CLK, limit 2.7, 0 pins over
    PASS clk_bb early: earliest 2.124 ns at u_coef.u_coef_b1.u_macro/A_CLK, limit 2.0, 0 pins under
    PASS clk_link late: latest 2.613 ns at u_eb1.write_data[1]$_DFFE_PP_/CLK, limit 2.7
    PASS gated share: 3572 of 3939 clk_bb flops (90.7%) behind the five gates, limit 85%
    PASS clk_bb skew: 0.278 ns nominal, 2.236 to 2.513 ns, limit 0.6
    PASS clock_slew func slow: worst 0.174 ns at clkbuf_1_1_0_clk_link/A (buffer), limit 0.20 ns, 0 of 5719 pins over
    PASS clock_slew shift fast: worst 0.075 ns at clkbuf_1_1_0_clk_link/A (buffer), limit 0.20 ns, 0 of 5719 pins over
    PASS tm2_spacing: no wide line with a neighbour within 20 um over 50 um
    PASS scan shift: 8 chains, 913 cycles at 50 MHz
    PASS xprop: 1200 output samples, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 6484 outputs checked

The checks of the views passed: the abstract's 110 port bits, 38,148
cells in the simulation netlist and 89,740 physical cells more in the
LVS netlist, every loaded net annotated at each corner, the hand-off
constraints within 1 ps of sign-off between registers and 13 ps on port
paths, the timing models within 5.75 ps of the block at the ports, the
pin tables of the integration notes and the committed per-region table.

Table 1 compares R10 with this run.

Table 1. R10 against R13

============================ ================== ==================
Figure                       R10 (dd32409)      R13 (a12e1e8)
============================ ================== ==================
Verdict                      PASS               PASS
Setup, slow (ns)             +1.126             +1.120
Hold, func, fast (ns)        +0.054             +0.058
Hold, shift, fast (ns)       +0.083             +0.079
Power, workload (mW)         78.04              78.04
Placed cell area (um2)       587,060            587,067
IR drop VDD, VSS             0.085%, 0.068%     0.085%, 0.068%
Mutants, all and control     27/30, 19/20       27/30, 20/20
Coverage, lines, branches    99.5%, 99.5%       99.5%, 99.5%
Decap cells                  72,979             72,981
DRC, LVS, antennas           0, pass, 0         0, pass, 0
============================ ================== ==================

Afterwards, on the same build, every -fails twin was run: those of
utilization, the clock trees, clock slew, TopMetal2 spacing, scan shift,
the four-state reset check, the functional run after scan, the floorplan
check and the views. Each failed on its bad inputs as it should, so each
target passed. Not run: the kit's density rules, which sign-off's DRC
leaves out.
