.. ====================================================================
.. r25_record.rst
.. Recorded figures of the release 1.3 build
.. ====================================================================

===================================
R25 Release 1.3 Build, Recorded
===================================

Release 1.3's layout is new, and its setup slack moved from +0.915 to
+1.321 ns against release 1.2's record, outside the record's tolerance.
A whole run from a clean checkout of commit b043aac (the layout of run
R24, with the bench of release 1.2) failed only the record check::

    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 1772, recorded as 1780 (within 0.02)
            fail setup_slack_ns: 1.3213, recorded as 0.91463 (within 0.145)
    SIGNOFF FAIL dimity_asrc (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels

So ``make record`` ran on the project's own build (8 threads) with the
bench of run R22 (commit af9dcaf), and runs/signoff.csv was committed from
it. Its layout inputs were those of commit e9bc8aa. The flow took under a
minute, and sign-off with the block's own checks 24.6 minutes.

Report excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 135 s
    PASS  slack        39 of 39 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  lvs          12 of 12 items passed, 355 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 887 s
    PASS  drc          3 of 3 items passed, 1227 s
    PASS  faults       4 of 4 items passed, 85 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=32898 cell_area_um2=6.0096e+05 wire_length_um=2.1782e+06
             power_mw=77.855 period_ns=7.2727 setup_slack_ns=1.3213 hold_slack_ns=0.057081
    SIGNOFF PASS dimity_asrc: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path is now the elastic buffer's read, which the 6.4 ns
trial also found binding (run R23). The worst hold paths end on the same
buffer's write data at the fast corner in func, and on a scan input in
shift::

    setup/func/slow_1p08V_125C  : 1.3213 ns, u_eb1.u_ram.u_macro/B_DOUT[0] to u_eb1.rd_word[0]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   : 0.057081 ns, u_eb1.write_data[15]$_DFFE_PP_/Q to u_eb1.u_ram.u_macro/A_DIN[31]
    setup/shift/slow_1p08V_125C : 9.2069 ns, scan_in[2] to u_coef.a_capture_upper[32]$_DFF_P_/SCD
    hold/shift/fast_1p32V_m40C  : 0.093606 ns, spare_g28_flop1/Q to spare_g28_flop0/SCD

The four planted faults of the lock-loss logic, now edits of
rtl/reg_file.sv, were each caught by the bench::

    status_bit0_stale      test=ring,stale_lock,missed_loss,lock_lost: STATUS 0x0181 reads locked without tracking
    lock_lost_set_on_rise  test=track_plus: +300 ppm, markers back: lock_lost 1, expected 0, STATUS 0x0193
    lock_lost_clear_wins   test=ring,stale_lock,missed_loss,lock_lost: the read in the cycle of the set cleared lock_lost
    lock_lost_reset_high   test=open_loop: STATUS after reset 0x0180

Table 1 compares the recorded figures with those of release 1.2's base.

Table 1. Recorded figures, release 1.1 and 1.2 against release 1.3

=========================== ================ ================
Figure                      R15 (recorded)   R25
=========================== ================ ================
Cells after synthesis       32,811           32,898
Placed cell area (um2)      597,914          600,962
Wire length (um)            2,202,900        2,178,220
Setup, slow (ns)            +0.915           +1.321
Hold, fast (ns)             +0.067           +0.057
Power, workload (mW)        78.51            77.86
Excepted endpoints          1,780            1,772
=========================== ================ ================

The workload's power fell by 0.9%, almost all of it switching power
(13.72 to 13.29 mW), with the bench alone: the clean-checkout run of
b043aac gave 78.73 mW on the same layout with the earlier bench. The
workload keeps its window (1,649,531 to 1,685,888 ns) and its link at
+300 ppm, whose period moved by 3.75 ppm with the bench of run R22, and
the activity that the new run streams through the filters differs. The
cause was not traced further.

The own checks passed, among them::

    PASS clk_bb margins: 0.093 ns above 2.0 and 0.092 ns below 2.7, at least 0.050 at both
    PASS clock_slew func slow: worst 0.164 ns at clkbuf_2_1_0__00441_/A (buffer), limit 0.20 ns, 0 of 5831 pins over
    PASS spare groups: 32 whole groups of 32 stated, 480 spare cells, 1.23% of the 38867 cells of the layout
    PASS spare reach: 4153 registers, 0 farther than 200 um from a whole group, worst 173.2 um at u_nco.phase\[13\]$_DFFE_PN0P_
    PASS scan shift: 8 chains, 924 cycles at 50 MHz
    PASS xprop: 1196 output samples at clk_bb 7.2727 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 23058 outputs checked at clk_bb 7.2727 ns
    equivalence-release: the RTL equals release 1.2's patched copy

Not run here: the hand-off and its checks, which follow the release run
(run R27).
