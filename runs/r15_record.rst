.. ====================================================================
.. r15_record.rst
.. Recorded figures of the release 1.1 build
.. ====================================================================

===================================
R15 Release 1.1 Build, Recorded
===================================

Release 1.1 adds 32 spare groups to the base layers, hangs the memory
clock pins on their trees after the tree build, and rewrites the reset
arcs of the timing models. The spares and their share of the trees move
the wire length by 2.4% and the cell area by 1.9% against release 1.0's
record, whose tolerance is 2%, so ``make record`` ran on the project's own build
(8 threads) before the release run. The build's layout inputs were those
of commit e1eee79, which 368032a keeps unchanged, and
runs/signoff.csv was committed from it (commit cdb1190). The flow took
under a minute, and sign-off with the block's own checks 31.5 minutes.

Report excerpt::

    PASS  slack        39 of 39 items passed, 125 s
    PASS  routing      6 of 6 items passed, 558 s
    PASS  lvs          12 of 12 items passed, 754 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1728 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=32811 cell_area_um2=5.9791e+05 wire_length_um=2.2029e+06
             power_mw=78.511 period_ns=7.2727 setup_slack_ns=0.91463 hold_slack_ns=0.066659
    SIGNOFF PASS dimity_asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths moved. The setup path now runs from the marker
synchronizer to the NCO's read index, and both hold paths end on a scan
input, which hold repair in shift mode bounds::

    setup/func/slow_1p08V_125C : 0.91463 ns, u_phase_det.u_sync_marker.sync_stage[1]$_DFF_PN0_/Q to u_nco.index[4]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C  : 0.066659 ns, u_lock.read_stage[2]$_DFF_PN0_/Q to u_chan_q.coef_transit[106]$_DFF_P_/SCD
    hold/shift/fast_1p32V_m40C : 0.066664 ns, u_lock.read_stage[2]$_DFF_PN0_/Q to u_chan_q.coef_transit[106]$_DFF_P_/SCD

Table 1 compares the recorded figures with those of release 1.0.

Table 1. Recorded figures, release 1.0 against release 1.1

=========================== ================ ================
Figure                      R09 (recorded)   R15
=========================== ================ ================
Placed cell area (um2)      586,737          597,914
Wire length (um)            2,151,860        2,202,900
Setup, slow (ns)            +1.126           +0.915
Hold, fast (ns)             +0.016           +0.067
Power, workload (mW)        78.03            78.51
Timed endpoints             18,978           19,182
Excepted endpoints          1,704            1,780
=========================== ================ ================

The own checks passed, among them the new ones::

    PASS clk_bb buffers: 719 buffers and inverters, 0 without a load
    PASS clk_link buffers: 50 buffers and inverters, 0 without a load
    PASS clk_ring buffers: 31 buffers and inverters, 0 without a load
    PASS clk_bb early: earliest 2.036 ns at u_lock.u_capture.u_macro/A_CLK, limit 2.0, 0 pins under
    PASS gated share: 3602 of 3999 clk_bb flops (90.1%) behind the five gates, limit 85%
    PASS spare groups: 32 whole groups of 32 stated, 480 spare cells, 1.22% of the 39212 cells of the layout
    PASS spare reach: 4151 registers, 0 farther than 200 um from a whole group, worst 175.1 um

The new item of the clock check was first run on release 1.0's final
layout (run R13's), where it failed on the nine idle leaf buffers::

    FAIL clk_bb buffers: 686 buffers and inverters, 7 without a load, such as clkbuf_leaf_4__00441_ clkbuf_leaf_14__00441_ clkbuf_leaf_3__00443_
    FAIL clk_link buffers: 55 buffers and inverters, 2 without a load, such as clkbuf_leaf_4_clk_link clkbuf_leaf_9_clk_link
    PASS clk_ring buffers: 32 buffers and inverters, 0 without a load

Each of the nine had driven one memory clock pin, which the memory's
lead had moved one level up its tree after the tree builder gave it a
leaf of its own. With the memory pins held out of the tree builder, a
build from release 1.0's placement had none, and neither has this one.

The earliest clk_bb pin, the capture memory's clock, leads the window's
floor by 36 ps. The root delay of clk_bb is added in whole buffers of
about 0.124 ns and never past the aim, and the mean of the clk_bb
registers came to 2.345 ns nominal, 0.93 of a buffer short of it. One
more buffer would leave 20 ps under the 2.7 ns ceiling at the latest
register, less than now at either end, so none was added.

Control mutant 94 (a condition of the log access inverted in
u_regs.host_status) survived in this run, 19 of 20 control mutants being
caught against the bar of 14. In R13 sign-off's prover found it
equivalent and drew mutant 111 in its place. The RTL and the bench are
the same in both runs, so only the proof's outcome differs.
