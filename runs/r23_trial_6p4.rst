.. ====================================================================
.. r23_trial_6p4.rst
.. Flow trial at 6.4 ns and its binding paths
.. ====================================================================

=============================
R23 Flow Trial at 6.4 ns
=============================

The faster grade runs clk_bb at 6.4 ns and clk_link at 6.3981 ns (156.25
MHz plus 300 ppm). This trial ran the block's own flow once at those
periods, from synthesis through the clock tree and global routing, to
name the paths that bind before the bench is fixed. It is not a release,
and nothing in constraints/ or flow/config.mk changed for it.

``make trial-6p4`` writes the trial's func SDC into build/trial_6p4 from
constraints/dimity_asrc_func.sdc, replacing the two create_clock periods
alone. The target stops if either replacement did not happen or if the
copy differs from the block's SDC in more than those two lines. It then
runs the flow's own stages with ``BUILD=build/trial_6p4`` and the trial's
SDC, and the path report of flow/path_classes.tcl on the trial's clock
tree and global-route databases and on copies of the 137.5 MHz flow's.
``make trial-6p4-final`` carries the same flow on through detailed
routing, the ECO stage and the final views, and runs the report on the
flow's own extraction of both. Synthesis through global routing took 32 s
on 8 threads, and the final stages 8 s more::

    make trial-6p4
    make trial-6p4-final

The trial's figures come from the flow of commit e9bc8aa (the RTL of
eb46792, whose constraints and stage scripts it keeps), with
flow/clock_trim.tcl at sha256 7b5cd9d6 and flow/config.mk at 120c4c8c as
committed there. The 137.5 MHz databases were copied from the
flow's build of the same files, whose clock tree database has sha256
7efcdeaf.

Settings
========

Table 1 gives what the trial changed and what it kept.

Table 1. Settings of the trial

============================== ================================ ==========================
Setting                        Trial                            Block at 137.5 MHz
============================== ================================ ==========================
clk_bb period                  6.4 ns                           7.2727 ns
clk_link period                6.3981 ns                        7.2705 ns
clk_ring, scan_clk             40 ns, 20 ns                     the same
Uncertainty, derates           0.22 / 0.05 ns, 5% early, late   the same
Link inputs, DAC outputs       2.9 ns and 3.3 ns from the mean  the same
Ring ports                     20 ns                            the same
set_max_delay of crossings     7.2705 and 7.2727 ns             the same
Outline, floorplan, settings   flow/config.mk                   the same
============================== ================================ ==========================

The crossings and reset ports keep their set_max_delay bounds of one
137.5 MHz period, because only the periods were to change. At the grade
their bound is the shorter period of the two clocks, which takes 0.872 ns
from every crossing's slack and 0.873 ns where clk_ring meets clk_bb.

Table 2 gives the size of the two builds. Synthesis at 6.4 ns gave 297
more cells, and the placed utilization is within 0.2 of a point of the
137.5 MHz build's at every stage.

Table 2. Cells and utilization

=============================== =============== ===============
Figure                          6.4 ns          7.2727 ns
=============================== =============== ===============
Synthesized cells               33,202          32,905
Placed instances                37,704          37,398
Cells after the tree            38,663          38,482
Utilization after placement     54.06%          53.87%
Utilization after the tree      54.73%          54.72%
Utilization after global route  54.88%          54.88%
Hold cells of the tree stage    191             219
Cell area after the tree (um2)  597,545         597,533
=============================== =============== ===============

Setup by path class
===================

flow/path_classes.tcl reads a stage database and the SDC with
propagated clocks. It gives, for each class of path, the worst setup
slack at the slow corner and the worst hold slack at the fast and slow
corners, with the path's start, end and main delays. Table 3 gives the
setup figures at 6.4 ns and at 7.2727 ns. The tree and route columns
are the flow's estimates from placement and from the global routes, and
the final columns the flow's own extraction.

Table 3. Worst setup slack by class, slow corner (ns)

======================== =========== =========== =========== =========== =========== ===========
Class                    Tree, 6.4   Tree, 7.27  Route, 6.4  Route, 7.27 Final, 6.4  Final, 7.27
======================== =========== =========== =========== =========== =========== ===========
SRAM read, buffer        +0.421      +1.298      +0.432      +1.330      +0.440      +1.323
SRAM read, coefficient   +0.545      +1.393      +0.534      +1.381      +0.546      +1.368
SRAM read, capture       +0.643      +1.471      +0.533      +1.472      +0.552      +1.474
Phase detector           +0.607      +1.450      +0.658      +1.472      +0.674      +1.498
Loop filter              +0.607      +1.429      +0.594      +1.406      +0.613      +1.403
NCO loop                 +0.624      +1.724      +0.701      +1.715      +0.779      +1.751
Transit                  +2.001      +2.479      +2.343      +3.066      +1.829      +2.593
Multiplier               +0.491      +1.392      +0.464      +1.363      +0.533      +1.357
Adder tree               +0.498      +1.439      +0.541      +1.436      +0.538      +1.423
Gate enables             +4.001      +4.673      +4.224      +5.056      +3.981      +4.821
Input ports              +1.975      +2.863      +1.970      +2.882      +1.958      +2.891
Output ports             +1.670      +2.309      +1.894      +2.469      +1.860      +2.429
Crossings                +1.884      +1.379      +1.784      +1.398      +1.772      +1.421
Reset ports              +5.015      +4.953      +5.242      +5.153      +5.215      +5.266
Reset recovery           +1.255      +1.895      +1.412      +2.180      +1.640      +2.282
Scan ports               +0.773      +1.639      +0.862      +1.949      +1.190      +1.806
Scan chains              +0.925      +1.783      +0.862      +1.949      +1.250      +1.806
SRAM inputs, buffer      +2.439      +3.842      +3.641      +4.710      +3.095      +4.190
SRAM inputs, coefficient +2.883      +3.906      +2.921      +3.877      +3.034      +3.995
SRAM inputs, capture     +4.762      +5.476      +4.741      +5.540      +4.733      +5.573
Whole block              +0.421      +1.298      +0.432      +1.330      +0.440      +1.323
======================== =========== =========== =========== =========== =========== ===========

No path misses at 6.4 ns, and none keeps less than 0.42 ns. The
tightest classes lost 0.82 to 1.10 ns against the 137.5 MHz build, about
the 0.873 ns of the shorter period, since synthesis and placement at 6.4
ns moved their worst paths by up to 0.23 ns either way. For the classes
under 0.8 ns, global routing reads within 0.11 ns of the tree stage and
the final extraction within 0.16 ns, the scan ports aside, which gain
0.42 ns by the final stage. At the grade's own bounds the crossings would
keep +1.012 ns after the tree and +0.900 ns at the final stage.

Binding paths
=============

Table 4 gives the worst path of each class that keeps under 0.8 ns after
the tree at 6.4 ns. Launch is the late clock at the start's clock pin and
capture the early clock at the end, both derated. Data runs from the
launch clock pin to the end, so a memory's access time is part of it.
Every path has 0.22 ns of uncertainty. For the scan port the check is the
port's 2.9 ns budget.

Table 4. Binding paths after the tree at 6.4 ns (ns)

========================================================= ======= ====== ======= ===== ===== ======
Path                                                      Launch  Data   Capture Check CRPR  Slack
========================================================= ======= ====== ======= ===== ===== ======
u_eb0 B_DOUT[26] to u_eb0.rd_word[26]                     2.286   5.559  2.226   0.313 0.173 +0.421
u_chan_i.product_low[3][8] to u_chan_i.product[3][31]     2.473   5.302  2.237   0.323 0.173 +0.491
u_chan_i.product[3][2] to u_chan_i.group_sum[0][32]       2.463   5.305  2.238   0.325 0.173 +0.498
u_coef_a1 A_DOUT[59] to u_coef.a_capture_upper[59]        2.308   5.448  2.247   0.320 0.194 +0.545
u_phase_det.u_sync_marker.sync_stage[1] to u_nco.index[8] 2.453   5.111  2.218   0.330 0.103 +0.607
u_loop_filter.freq[2] to u_loop_filter.freq[14]           2.455   5.176  2.221   0.345 0.182 +0.607
u_nco.acquire_count[3] to u_nco.index[6]                  2.456   5.213  2.218   0.320 0.215 +0.624
u_capture A_DOUT[3] to u_lock.log_host_rdata[3]           2.199   5.426  2.219   0.313 0.182 +0.643
u_chan_i.product_low[4][22] to scan_out[0]                2.473   2.412  2.275   2.900 0.103 +0.773
========================================================= ======= ====== ======= ===== ===== ======

The SRAM read from the elastic buffer binds. The memory's own access
takes 5.558 ns of its 5.559 ns of data, so no logic can shorten it. Its
+0.42 to +0.44 ns lies within the +0.3 to +0.5 ns that the kit's access
predicts. The path that release 1.1's sign-off figure (+0.915 ns at
7.2727 ns) put at about +0.04 ns, from the marker synchronizer through
the phase detector to the NCO index, keeps +0.607 ns after the tree and
+0.728 ns on the final extraction of this layout. The same path keeps
+1.499 ns and +1.507 ns at 7.2727 ns here. Its margin at 6.4 ns follows
from this layout's +1.5 ns, not from release 1.1's +0.915 ns.

Remedies and the cycles at the ports
====================================

No path misses or keeps under 0.1 ns, so the trial asks for no remedy.
Table 5 gives the remedy that each of the tightest classes would take if
the grade's sign-off read it below that, and whether the remedy moves a
cycle seen at the ports. Those cycles are the 12 clk_bb edges from the
NCO step to the DAC output, the marker-to-step latency of at most 12
cycles (10 planned), and the loop's dynamics that the model predicts.
The first remedy of each class moves none of them.

Table 5. Remedies of the tightest classes

================== ==================================================== ==============
Class              Remedy                                               Port cycles
================== ==================================================== ==============
SRAM reads         Layout: capture registers at the pins, address       none
                   drivers. Useful skew is spent, since the buffer
                   and coefficient memories sit at 2.174 to 2.195 ns
                   nominal after the tree, 16 to 37 ps above the band
                   floor of 2.158 ns, and the capture memory at 2.090
                   ns below it. A two-cycle read would move the output
                   by one edge and is ruled out.
Multiplier, adder  Retiming within the channel's stages, such as part   none
                   of the partial-product sum into the first stage.
                   The stage count stays.
Phase detector,    Logic within the cycle: both next indices formed     none
NCO loop           ahead of the late acquire select. An added stage on
                   the marker path would cost one of the spare cycles   latency and
                   of the marker-to-step latency.                       dynamics
Loop filter        Retiming of the integrator's clamp within its cycle. none
                   An added stage delays every update by a cycle.       dynamics
Scan ports         Layout of the chain's last flop near its port.       none
================== ==================================================== ==============

The faster grade therefore needs no RTL change before the bench is fixed.
No cycle seen at the ports moves, so the bench, the latency test and the
checker's 12 edges can be copied into the lock as they stand. No RTL
change waits for release 2.0 either, as far as these stages tell.
Release 2.0 still has to confirm the margins with sign-off's extraction
at 156.25 MHz, and a retiming within the channel's or the loop's stages
would be made there if that reading falls short.

Hold
====

The period does not enter hold, and Table 6 shows it unchanged. The
slow columns are after the tree, where the memories' inputs need the
most.

Table 6. Worst hold slack by class (ns)

======================== =========== =========== =========== =========== =========== ===========
Class                    Tree, 6.4   Tree, 7.27  Final, 6.4  Final, 7.27 Slow, 6.4   Slow, 7.27
======================== =========== =========== =========== =========== =========== ===========
SRAM reads               +1.671      +1.690      +1.701      +1.690      +4.664      +4.716
Phase detector           +0.187      +0.212      +0.180      +0.197      +0.548      +0.584
Loop filter              +0.183      +0.172      +0.183      +0.172      +0.520      +0.493
NCO loop                 +0.171      +0.165      +0.169      +0.162      +0.487      +0.471
Transit                  +0.154      +0.146      +0.146      +0.135      +0.478      +0.472
Multiplier               +0.175      +0.168      +0.172      +0.167      +0.497      +0.483
Adder tree               +0.226      +0.214      +0.222      +0.212      +0.650      +0.591
Gate enables             +0.620      +0.596      +0.577      +0.590      +1.675      +1.515
Input ports              +0.118      +0.112      +0.129      +0.091      +0.392      +0.383
Output ports             +0.091      +0.209      +0.116      +0.161      +0.370      +0.564
Reset recovery           +0.350      +0.331      +0.338      +0.321      +0.952      +0.895
Scan chains              +0.101      +0.102      +0.090      +0.100      +0.335      +0.315
SRAM inputs, buffer      +0.105      +0.101      +0.086      +0.079      +0.242      +0.200
SRAM inputs, coefficient +0.101      +0.100      +0.090      +0.087      +0.218      +0.206
SRAM inputs, capture     +0.101      +0.100      +0.095      +0.096      +0.291      +0.239
======================== =========== =========== =========== =========== =========== ===========

The crossings and reset ports have no hold check. The worst fast hold
after the tree at 6.4 ns is the DAC output dac_i_data[11] at +0.091 ns.
The tree stage's own summary gives +0.101 ns, because it leaves scan_en
and test_mode free for the repair, where the report holds them at 0 as
sign-off's func mode does.

Path report
===========

The classes name their registers by the RTL's instance and register
names (for example ``^u_chan_[iq]\.product_(low|high)\[`` for the partial
products), matched against the netlist, and select paths with
find_timing_paths. Endpoints on the flops' scan inputs count only in the
scan classes and the whole block. A class counts only its own path
groups, so that the crossings and the reset ports take the set_max_delay
paths and no other class does. The report fails when a pattern matches
no register or macro, or when a class matches no path in a check that
it times. Any pattern can be replaced through ``PATH_PATTERN_<key>``.
Run with the NCO's instance misspelt, it failed as it should::

    PATH_PATTERN_nco='^u_ncoo\.' make build/trial_6p4/paths/cts/path_classes.txt -W flow/path_classes.tcl

    Paths: pattern nco replaced by ^u_ncoo\.
    Paths: class nco_loop has no hold_fast path
    Paths: class nco_loop has no hold_slow path
    Paths: class nco_loop has no setup path
    Paths: pattern nco (^u_ncoo\.) matches no register or macro
    Paths: failed, since a class or pattern matches nothing
    make: *** [flow/trial.mk:67: build/trial_6p4/paths/cts/path_classes.txt] Error 1

Each run writes path_classes.txt, with the table and one line per worst
path, and path_classes.rpt, with each of those paths in full, under
build/trial_6p4/paths/.

Failed or unchecked
===================

Nothing failed in the flow. Global routing left 3 gcell edges over their
adjusted capacity, all with free tracks (the 137.5 MHz build left 1), and
the detailed router left no violation. The ECO stage found nothing to
repair at 6.4 ns.

Sign-off was not run on the trial. Its figures are the flow's estimates
and the flow's own extraction, which at 7.2727 ns read +1.323 ns where
this layout's tree stage reads +1.298 ns. The crossings and reset ports
were timed against the block's bounds of 7.2705 and 7.2727 ns, and the
figures at the grade's bounds above are derived from them. The clock
tree window, clock slew and the gated share were not judged at 6.4 ns,
since the trunk and root delay are the same for both grades.
