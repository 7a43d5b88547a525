.. ====================================================================
.. r40_record.rst
.. Recorded figures of release 3.1's layouts
.. ====================================================================

=====================================================
R40 Recorded Figures of the Three Configurations
=====================================================

Run R40 recorded the figures of the layouts of run R39 (final DEF md5
646b1850 at eight taps and b6cb7717 at six) in runs/signoff.csv, and
wrote the region tables and own clock figures that the documents quote.

A recorded run without ``--release`` runs the kit's extra DRC rules,
which on these dies took over 45 minutes for the first of four decks
and had not ended, and sign-off refuses ``--record`` beside
``--release``. The first attempt was therefore stopped after every
other check of dimity_asrc had passed (mutants, coverage, gatesim, rtl,
equiv, lvs and the rest), and the figures were recorded by
runs of each configuration with every group that gives a figure
(``--only lock,design,bench,size,placement,routing,power,ir,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
--record``), on four threads each, side by side. Each gave SIGNOFF
PARTIAL with all 17 groups passing and wrote its 17 figures. The
release run R41 then judged the whole of each configuration with the
release bars.

1 Sign-off figures
==================

Report excerpts::

    dimity_asrc       size   cells 32690 cells (at most 49500), buffers and ties aside; 33000 planned
                      slack  hold/shift/fast_1p32V_m40C 0.068011 ns, u_link_rx.marker_toggle to
                             u_phase_det.u_sync_marker.sync_stage[0]
                      ir     drop/VDD 0.071 %, drop/VSS 0.08025 %
    figures: synth_cells=33432 power_mw=60.252 period_ns=7.2727 setup_slack_ns=1.2417 hold_slack_ns=0.068011
    figures: ... power_mw=72.335 period_ns=6.4 setup_slack_ns=0.36897 hold_slack_ns=0.068011
    dimity_asrc_t6    size   cells 26119 cells (at most 40800), buffers and ties aside; 27200 planned
                      goals  die_area_um2 1.924e+06 (at most 1.9241e+06)
                      ir     drop/VDD 0.14083 % at clkbuf_1_0_0__00376_, drop/VSS 0.075 %
    figures: synth_cells=26743 power_mw=52.484 period_ns=7.2727 setup_slack_ns=1.1516 hold_slack_ns=0.07423

Table 1 gives each configuration's figures beside release 3.0's (run
R38).

Table 1. Figures of release 3.1 and release 3.0

===================== ============= ============= ============= ============
Figure                dimity_asrc   _156m         _t6           3.0, _t6
===================== ============= ============= ============= ============
Cells after synthesis 33,432        33,432        26,743        26,686
Setup, slow (ns)      +1.242        +0.369        +1.152        +0.802
Hold (ns)             +0.068        +0.068        +0.074        +0.027
Power, workload (mW)  60.25         72.33         52.48         52.43
IR drop VDD, VSS (%)  0.071, 0.080  0.084, 0.092  0.141, 0.075  0.111, 0.065
Wire length (mm)      2,083         2,083         1,606         1,707
===================== ============= ============= ============= ============

Release 3.0's eight-tap block gave +1.320 and +0.448 ns of setup,
+0.067 ns of hold, 59.59 and 71.55 mW and 33,646 cells (run R35).
The worst setup path of the eight-tap block is still an elastic
buffer's read (u_eb1.u_ram.u_macro/B_DOUT[16] to u_eb1.rd_word[16]),
and its worst hold the marker toggle's path into its synchronizer in
shift mode. Power rose by 0.66 and 0.78 mW with the 1,215 tie cells
and the new trees. The six-tap part's worst hold moved from a
coefficient data pin (+0.027 ns) to the coarse pointer's synchronizer
in shift mode (+0.074 ns). Its worst static drop on VDD is now at a
clock tree buffer.

2 Own clock checks
==================

Table 2 gives the block's own clock checks on each run's slow and fast
parasitics.

Table 2. Clock figures (ns)

============================ ===================== =====================
Figure                       Eight taps, both       Six taps
============================ ===================== =====================
clk_bb window, slow, OCV     2.080 to 2.622         2.081 to 2.621
Margins                      0.080 and 0.078        0.081 and 0.079
clk_link latest              2.525                  2.609
Skew clk_bb, link, ring      0.542, 0.449, 0.248    0.541, 0.463, 0.240
scan_clk skew, shift         0.546                  0.541
Enable slack, least          4.672 and 3.800        4.950
Clock slew, slow and fast    0.199 and 0.132        0.169 and 0.099
Spare reach, worst (um)      174.5                  164.2
============================ ===================== =====================

The eight-tap enable slacks are those of the 137.5 and 156.25 MHz
grades. ``make check-clock-tree-fails`` and ``make
check-clock-slew-fails`` failed as they must at both parts, among them
the new cases of a missing slow-corner file and a missing fast-corner
name. The eight-tap block's clock slew of 0.199 ns, at the pad buffer in
front of a clk_link memory (clk_macro_clk_link_8_buffer5835/A), is 1 ps
under the limit (run R39, Section 4).

3 Other own checks
==================

On the RTL of this release ``make power-events`` found 9 of 9 events
equal to release 2.0's at every output, ``make check-assertions`` passed
its three control runs, ``make equivalence``, ``make
equivalence-release`` and ``make equivalence-release22`` proved, and
both failing twins of the release proofs found their planted
differences (``u_regs.lock_lost``, ``u_coef.a_addr`` and, for release
2.2, ``u_regs.host_rdata``). The bench's planted faults, nine with
run_stop_used, failed on their own checks at both tap counts and both
periods, and the controls passed.
