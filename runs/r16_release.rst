.. ====================================================================
.. r16_release.rst
.. Release 1.1 sign-off and hand-off from a clean checkout
.. ====================================================================

=====================================
R16 Release 1.1 from a Clean Checkout
=====================================

``make signoff SIGNOFF_ARGS=--release``, ``make handoff`` and ``make
check-handoff`` ran one after the other in a fresh clone of commit
368032a on 8 threads, after the figures of the same build had been
recorded (R15). Against release 1.0 the commit adds the spare groups,
hangs the memory clock pins after the tree build and sets the reset arcs
of the timing models. The flow rebuilt every stage from the RTL in 53 s,
and its final DEF is byte for byte that of R14's base and R15. Sign-off
with the release bars and the block's own checks took 13.7 minutes. The
release bars leave the kit's extra DRC rules out at this size (590 rules
ran, against 862 in R15 on the same layout).

The ECO stage found nothing to fix::

    ECO: nothing to fix, routed database kept as it was; func setup +0.939 ns (0 short),
    func hold +0.088 ns (0 short), func limits 0, shift setup +9.351 ns (0 short),
    shift hold +0.092 ns (0 short), shift limits 0

Report excerpt::

    PASS  slack        39 of 39 items passed, 127 s
    PASS  lvs          12 of 12 items passed, 447 s
    PASS  routing      6 of 6 items passed, 564 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  ir           2 of 2 items passed, 733 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=32811 cell_area_um2=5.9791e+05 wire_length_um=2.2029e+06
             power_mw=78.511 period_ns=7.2727 setup_slack_ns=0.91463 hold_slack_ns=0.066659
    SIGNOFF PASS dimity_asrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone with no locked copy beside
it, and passed in the project's own checkout (R15). The worst paths
were::

    setup/func/slow_1p08V_125C : 0.91463 ns, u_phase_det.u_sync_marker.sync_stage[1]$_DFF_PN0_/Q to u_nco.index[4]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C  : 0.066659 ns, u_lock.read_stage[2]$_DFF_PN0_/Q to u_chan_q.coef_transit[106]$_DFF_P_/SCD
    hold/shift/fast_1p32V_m40C : 0.066664 ns, u_lock.read_stage[2]$_DFF_PN0_/Q to u_chan_q.coef_transit[106]$_DFF_P_/SCD

Every own check passed::

    PASS utilization: 53.79% against 52% +/- 3 points
    PASS clk_bb buffers: 719 buffers and inverters, 0 without a load
    PASS clk_link buffers: 50 buffers and inverters, 0 without a load
    PASS clk_ring buffers: 31 buffers and inverters, 0 without a load
    PASS clk_bb late: latest 2.550 ns at u_coef.b_addr[0]$_DFF_P_/CLK, limit 2.7, 0 pins over
    PASS clk_bb early: earliest 2.036 ns at u_lock.u_capture.u_macro/A_CLK, limit 2.0, 0 pins under
    PASS clk_link late: latest 2.584 ns at u_eb0.write_data[6]$_DFFE_PP_/CLK, limit 2.7
    PASS gated share: 3602 of 3999 clk_bb flops (90.1%) behind the five gates, limit 85%
    PASS clk_bb skew: 0.286 ns nominal, 2.143 to 2.428 ns, limit 0.6
    PASS clock_slew func slow: worst 0.162 ns at clkbuf_2_1_0__00441_/A (buffer), limit 0.20 ns, 0 of 5837 pins over
    PASS tm2_spacing: no wide line with a neighbour within 20 um over 50 um
    PASS spare groups: 32 whole groups of 32 stated, 480 spare cells, 1.22% of the 39212 cells of the layout
    PASS spare reach: 4151 registers, 0 farther than 200 um from a whole group, worst 175.1 um
    PASS scan shift: 8 chains, 923 cycles at 50 MHz
    PASS xprop: 1200 output samples, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 6484 outputs checked

Table 1 gives the region table that ``make handoff`` wrote from the
routed database, the copy in runs/clock_regions.rst.

Table 1. clk_bb regions at slow (ns)

====== ===== ====== ========= ======== ===== ===== ============
Region Flops Macros Early min Late max Mean  Skew  Enable slack
====== ===== ====== ========= ======== ===== ===== ============
chan_i 1343  1      2.062     2.512    2.369 0.222 5.100
chan_q 1344  1      2.075     2.517    2.380 0.213 5.066
coef_a 160   2      2.089     2.542    2.408 0.222 4.892
coef_b 160   2      2.100     2.550    2.418 0.218 5.569
loop   595   1      2.036     2.472    2.326 0.211 5.245
free   397   0      2.193     2.493    2.351 0.066 --
====== ===== ====== ========= ======== ===== ===== ============

The views took 2.6 minutes and their checks 2 minutes. The check of the
region table failed at first against the committed table of release 1.0
and passed once runs/clock_regions.rst held this run's table, which was
then committed. The pin table is equal to release 1.0's. The other
checks of the views passed: the abstract's 110 port bits, 39,219 cells
in the simulation netlist and 89,273 physical cells more in the LVS
netlist, every loaded net annotated at each corner, the hand-off
constraints within 0 ps of sign-off between registers and 12 ps on port
paths, and the timing models within 7.4 ps of the block at the ports and
2.3 ps at the reset pins.

Table 2 compares release 1.0 with this run.

Table 2. R13 against R16

============================ ================== ==================
Figure                       R13 (a12e1e8)      R16 (368032a)
============================ ================== ==================
Verdict                      PASS               PASS, release bars
Setup, slow (ns)             +1.120             +0.915
Hold, func, fast (ns)        +0.058             +0.067
Hold, shift, fast (ns)       +0.079             +0.067
clk_bb window, OCV (ns)      2.124 to 2.639     2.036 to 2.550
Clock buffers without load   9                  0
Gated share                  90.7%              90.1%
Power, workload (mW)         78.04              78.51
Placed cell area (um2)       587,067            597,914
Spare cells                  0                  480 in 32 groups
IR drop VDD, VSS             0.085%, 0.068%     0.092%, 0.062%
Mutants, all and control     27/30, 20/20       27/30, 20/20
Coverage, lines, branches    99.5%, 99.5%       99.5%, 99.5%
Decap cells                  72,981             72,191
DRC, LVS, antennas           0, pass, 0         0, pass, 0
============================ ================== ==================

Release 1.0 still rebuilds: a fresh clone of commit a12e1e8 ran the
flow from the RTL in 55 s, and its final DEF equals R13's byte for byte.

Afterwards, on the same build, every -fails twin was run: those of
utilization, the clock trees (the new idle-buffer case among them),
clock slew, TopMetal2 spacing, the spares, scan shift, the four-state
reset check, the functional run after scan, the floorplan check and the
views. The views' twin at first found its changed region table passed,
because the fault's pattern named release 1.0's flop count of the loop
region and so changed nothing. The pattern now names the region alone,
and with it every twin failed on each of its planted faults. Not run: the kit's density rules, which sign-off's DRC leaves
out, and the kit's extra DRC rules, which R15 ran on this layout.
