.. ====================================================================
.. r27_release.rst
.. Release 1.3 from a clean checkout
.. ====================================================================

===================================
R27 Release 1.3, Clean Checkout
===================================

Release 1.3 is commit d5484eb. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release`` on eight threads
(16.7 minutes with the block's own checks), then ``make handoff``,
``make check-handoff`` and ``make check-handoff-fails``, the bench and
the two gate-level runs at 6.4 ns, the planted difference of the proof
against release 1.2, and the 6.4 ns trial. The clone sat beside the
specification's lock, so the lock check compared the limits. Every step
passed. The final DEF is byte for byte that of the recorded build (run
R25, md5 176d48ff).

Report excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 94 s
    PASS  slack        39 of 39 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  lvs          12 of 12 items passed, 418 s
    PASS  drc          3 of 3 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 665 s
    PASS  ir           2 of 2 items passed, 701 s
    PASS  faults       4 of 4 items passed, 37 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=32898 cell_area_um2=6.0096e+05 wire_length_um=2.1782e+06
             power_mw=77.855 period_ns=7.2727 setup_slack_ns=1.3213 hold_slack_ns=0.057081
    SIGNOFF PASS dimity_asrc: 31 passed; not applicable: frozen, rebuilt, levels

The release bars ran 590 of the deck's rules, with no violation. The
worst paths of each mode at the slow and fast corners::

    setup/func/slow_1p08V_125C  : 1.3213 ns, u_eb1.u_ram.u_macro/B_DOUT[0] to u_eb1.rd_word[0]$_DFF_P_/D
    hold/func/slow_1p08V_125C   : 0.1894 ns, u_coef.a_data[11]$_DFFE_PP_/Q to u_coef.u_coef_a1.u_macro/A_DIN[59]
    hold/func/fast_1p32V_m40C   : 0.057081 ns, u_eb1.write_data[15]$_DFFE_PP_/Q to u_eb1.u_ram.u_macro/A_DIN[31]
    setup/shift/slow_1p08V_125C : 9.2069 ns, scan_in[2] to u_coef.a_capture_upper[32]$_DFF_P_/SCD
    hold/shift/slow_1p08V_125C  : 0.30958 ns, spare_g01_flop1/Q to u_coef.a_capture_lower[0]$_DFF_P_/SCD
    hold/shift/fast_1p32V_m40C  : 0.093606 ns, spare_g28_flop1/Q to spare_g28_flop0/SCD

Own checks
==========

Every own check passed, with the window margins and the proof against
release 1.2 among them::

    PASS utilization: 53.87% against 52% +/- 3 points
    PASS clk_bb late: latest 2.608 ns at u_coef.a_capture_upper[4]$_DFF_P_/CLK, limit 2.7, 0 pins over
    PASS clk_bb early: earliest 2.093 ns at u_lock.u_capture.u_macro/A_CLK, limit 2.0, 0 pins under
    PASS clk_bb margins: 0.093 ns above 2.0 and 0.092 ns below 2.7, at least 0.050 at both
    PASS gated share: 3601 of 3999 clk_bb flops (90.0%) behind the five gates, limit 85%
    PASS clock_slew func slow: worst 0.164 ns at clkbuf_2_1_0__00441_/A (buffer), limit 0.20 ns, 0 of 5831 pins over
    PASS tm2_spacing: no wide line with a neighbour within 20 um over 50 um
    PASS spare reach: 4153 registers, 0 farther than 200 um from a whole group, worst 173.2 um at u_nco.phase\[13\]$_DFFE_PN0P_
    PASS scan shift: 8 chains, 924 cycles at 50 MHz
    PASS xprop: 1196 output samples at clk_bb 7.2727 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 23058 outputs checked at clk_bb 7.2727 ns
    equivalence-release: the RTL equals release 1.2's patched copy

The planted difference of ``make equivalence-release-fails`` was found
at u_regs.lock_lost, as in run R21.

Runs at 6.4 ns
==============

The same clone ran the own runs at the faster grade's period::

    bench at clk_bb 6.4 ns: 12 of 12 runs passed
    PASS xprop: 1340 output samples at clk_bb 6.4000 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns

``make trial-6p4 trial-6p4-final`` gave run R23's figures again. Table 1
gives the worst setup slack by class on the trial's final extraction.

Table 1. Worst setup slack at 6.4 ns by class (ns)

====================== ======= ====================== =======
Class                  Setup   Class                  Setup
====================== ======= ====================== =======
SRAM read, buffer      +0.440  Multiplier             +0.533
SRAM read, coefficient +0.546  Adder tree             +0.538
SRAM read, capture     +0.552  Transit                +1.829
Phase detector         +0.674  Gate enables           +3.981
Loop filter            +0.613  Crossings              +1.772
NCO loop               +0.779  Reset ports            +5.215
====================== ======= ====================== =======

Hand-off
========

Every view was built from the clone's database and passed its check,
and each check failed on its planted fault::

    PASS lef: 110 port bits on their edges and layers, VDD and VSS on TopMetal1, blockages on Metal1, Metal2, Metal3, Metal4, Metal5, nothing on TopMetal2
    PASS netlist: 38874 cells (4217 scan flops) for simulation, 88426 fill, decap and antenna cells more for LVS, every cell supplied
    PASS pin_table: doc/integration.rst holds the pin and strap tables of the final DEF
    PASS regions: the table matches
    PASS lef pins: size 3343.2 x 680.4 um and 112 pins with their shapes equal to tests/cases/release12_lef_pins.txt
    check-handoff: every view passed
    check-handoff-fails: every planted fault was found

The pin table and the abstract's pins are release 1.2's. Table 2 sets
the per-region table of the release beside release 1.2's (run R20).

Table 2. clk_bb regions, release 1.2 against release 1.3 (ns)

====== ================= ================= ============= =============
Region Early min         Late max          Skew          Enable slack
====== ================= ================= ============= =============
chan_i 2.062 / 2.113     2.512 / 2.580     0.222 / 0.233 5.100 / 5.131
chan_q 2.075 / 2.119     2.517 / 2.558     0.213 / 0.206 5.066 / 4.822
coef_a 2.089 / 2.195     2.542 / 2.608     0.222 / 0.173 4.892 / 5.060
coef_b 2.100 / 2.151     2.550 / 2.568     0.218 / 0.181 5.569 / 5.037
loop   2.036 / 2.093     2.472 / 2.547     0.211 / 0.222 5.244 / 5.192
free   2.193 / 2.230     2.493 / 2.530     0.066 / 0.062 --
====== ================= ================= ============= =============

Not run: the spare trial's sign-off, which run R26 gave on the same
layout, and any check of the faster grade by sign-off itself.
