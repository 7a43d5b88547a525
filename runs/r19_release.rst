.. ====================================================================
.. r19_release.rst
.. Release 1.2 sign-off and hand-off from a clean checkout
.. ====================================================================

=====================================
R19 Release 1.2 from a Clean Checkout
=====================================

``make signoff SIGNOFF_ARGS=--release``, ``make handoff``, ``make
check-handoff`` and ``make check-handoff-fails`` ran one after the other
in a fresh clone of commit 842fa21 on 8 threads, after the change's
figures had been recorded (R18). The flow rebuilt release 1.1's layout
from the RTL, and its final DEF is byte for byte that of R16. The change
was then made on it, and its final DEF is byte for byte that of R18.
Release 1.1's sign-off with its own checks, and the change's sign-off
with the same checks on its layout, took 34 minutes together, the views
and their checks 4 more. Both configurations ran with the release bars,
which leave the kit's extra DRC rules out at this size (590 rules ran,
against 862 in R18 on the same layout). The lock check is not applicable
in a clone with no locked copy beside it.

Verdicts
========

::

    SIGNOFF PASS dimity_asrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dimity_asrc_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The change's configuration in particular::

    PASS  frozen       6 of 6 items passed   (base_layers, pins, outline, ports, pin_order, clock_tree: 0 changes)
    PASS  goals        6 of 6 items passed   (cells_added, cells_removed, cells_resized, cells_moved: 0)
    PASS  equiv        6 of 6 items passed   (against the resynthesised patched RTL)
    PASS  rtl          7 of 7 items passed   (against the patched copy)
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed   (27 of 30, 19 of 20 control)
    PASS  record       19 of 19 items passed

Worst paths
===========

The change's layout, func mode::

    setup/func/slow_1p08V_125C : 0.91458 ns, u_phase_det.u_sync_marker.sync_stage[1]$_DFF_PN0_/Q to u_nco.index[4]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C  : 0.066717 ns, u_lock.read_stage[2]$_DFF_PN0_/Q to u_chan_q.coef_transit[106]$_DFF_P_/SCD
    output_setup/func/slow     : 1.7809 ns, u_chan_i.tap_sample[7][8]$_DFF_P_/Q to scan_out[0]

Shift mode::

    setup/shift/slow_1p08V_125C : 9.1438 ns, scan_in[0] to spare_g01_flop0/SCD
    hold/shift/fast_1p32V_m40C  : 0.066722 ns, u_lock.read_stage[2]$_DFF_PN0_/Q to u_chan_q.coef_transit[106]$_DFF_P_/SCD

None of them passes through the change. The new endpoints keep the
slack of run R18 (Table 14 of release 1.2's specification): setup 1.643 ns or
more at slow and hold 0.271 ns or more at fast.

Change
======

The nine spare cells used are spare_g14_nand2, spare_g14_inv4,
spare_g14_flop1, spare_g14_mux2, spare_g15_inv, spare_g15_nand2,
spare_g15_o21ai, spare_g15_flop1 and spare_g15_mux2. The 20 rerouted nets
are those of run R18, Table 1, and the router moved no other wire. The
spare check on the change's layout passed with that list::

    PASS spares used: all 9 listed spares in use, spare_g14_flop1, spare_g14_inv4, spare_g14_mux2, spare_g14_nand2, spare_g15_flop1, spare_g15_inv, spare_g15_mux2, spare_g15_nand2, spare_g15_o21ai
    PASS spare reach: 4151 registers, 0 farther than 200 um from a whole group, worst 175.1 um

Own checks
==========

Every own check passed on both layouts. On the change's layout::

    PASS utilization: 53.79% against 52% +/- 3 points
    PASS clk_bb late: latest 2.550 ns at u_coef.b_addr[0]$_DFF_P_/CLK, limit 2.7, 0 pins over
    PASS clk_bb early: earliest 2.036 ns at u_lock.u_capture.u_macro/A_CLK, limit 2.0, 0 pins under
    PASS gated share: 3602 of 3999 clk_bb flops (90.1%) behind the five gates, limit 85%
    PASS clk_bb buffers: 719 buffers and inverters, 0 without a load
    PASS clock_slew func slow: worst 0.162 ns at clkbuf_2_1_0__00441_/A (buffer), limit 0.20 ns, 0 of 5837 pins over
    PASS tm2_spacing: no wide line with a neighbour within 20 um over 50 um
    PASS scan shift: 8 chains, 923 cycles at 50 MHz
    PASS xprop: 1200 output samples, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 23056 outputs checked

Region table
============

Table 1 gives the region table of the change's routed database against
release 1.1's (run R16). It is committed as runs/clock_regions.rst, and
``make check-handoff`` found it equal to the rebuilt one.

Table 1. clk_bb regions at slow (ns)

====== ===== ====== ========= ======== ===== ===== ============ ============
Region Flops Macros Early min Late max Mean  Skew  Enable slack Release 1.1
====== ===== ====== ========= ======== ===== ===== ============ ============
chan_i 1343  1      2.062     2.512    2.369 0.222 5.100        5.100
chan_q 1344  1      2.075     2.517    2.380 0.213 5.066        5.066
coef_a 160   2      2.089     2.542    2.408 0.222 4.892        4.892
coef_b 160   2      2.100     2.550    2.418 0.218 5.569        5.569
loop   595   1      2.036     2.472    2.326 0.211 5.244        5.245
free   397   0      2.193     2.493    2.351 0.066 --           --
====== ===== ====== ========= ======== ===== ===== ============ ============

Every other column equals release 1.1's, because the clock trees are
held.

Views
=====

The views were built from the change's final database. Their checks
passed: the abstract's 110 port bits, its size and its 112 pins equal to
the abstract of release 1.1's own layout, the pin table equal to the
integration notes, 39,219 cells in the simulation netlist and 89,273
physical cells more in the LVS netlist, every loaded net annotated at
each corner, the hand-off constraints within 0 ps of the change's
sign-off between registers and 12 ps on port paths, and the timing
models within 7.4 ps of the block at the ports and 2.3 ps at the reset
pins. ``make check-handoff-fails`` found each planted fault, the pin
comparison with release 1.1 among them.

Table 2 compares release 1.1 with this run.

Table 2. R16 against R19

============================ ================== ==================
Figure                       R16 (368032a)      R19 (842fa21)
============================ ================== ==================
Verdict                      PASS, release bars PASS, release bars,
                                                both configurations
STATUS bits 0 and 8          locked, reserved   locked and tracking,
                                                lock_lost
Setup, slow (ns)             +0.915             +0.915
Hold, func, fast (ns)        +0.067             +0.067
Hold, shift, fast (ns)       +0.067             +0.067
clk_bb window, OCV (ns)      2.036 to 2.550     2.036 to 2.550
Gated share                  90.1%              90.1%
Power, workload (mW)         78.51              78.51
Placed cell area (um2)       597,914            597,914
Spare cells used             0                  9
Wire length (um)             2,202,900          2,204,546
IR drop VDD, VSS             0.092%, 0.062%     0.092%, 0.062%
Mutants, all and control     27/30, 20/20       27/30, 19/20
Coverage, lines, branches    99.5%, 99.5%       99.5%, 99.5%
DRC, LVS, antennas           0, pass, 0         0, pass, 0
============================ ================== ==================

The control mutant that survived is 94, the log-done condition of the
host status, as in runs R15 and R17. Release 1.1's own configuration in
the same run gave 19 of 20 as well.

Afterwards, on the same build, every -fails twin was run on release
1.1's layout (utilization, the clock trees, clock slew, TopMetal2
spacing, the spares, scan shift, the four-state reset check, the
functional run after scan and the floorplan check), and the functional
run's twin also on the change's layout with the patched bench. Each
failed on every planted fault. Release 1.0 still rebuilds: a fresh clone
of commit a12e1e8 ran the flow from the RTL in 34 s, and its final DEF
equals R13's byte for byte.

Not run: the kit's density rules, which sign-off's DRC leaves out, and
the kit's extra DRC rules, which R18 ran on this layout.

Commit 68977ab then added four planted faults of the new logic to the
change's configuration, and run R20 repeated this run with them.
