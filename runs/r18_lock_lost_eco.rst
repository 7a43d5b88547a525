.. ====================================================================
.. r18_lock_lost_eco.rst
.. Release 1.2 change on the spares, and its recorded sign-off
.. ====================================================================

===================================
R18 Lock-Loss Change, Recorded
===================================

Release 1.2 adds STATUS.lock_lost and reports STATUS.locked only while
tracking (specification, Section 14). The change was made in metal on
release 1.1's final database, which the flow rebuilt from commit e9555ae
with its final DEF byte for byte that of run R16. The change's own
configuration, ``signoff/dimity_asrc_eco1.toml``, then ran whole with
``--record``, followed by every own check on the change's layout::

    make record-eco1

It gave SIGNOFF PASS with 30 checks passed, wrote the configuration's
17 figures to runs/signoff.csv, and every own check passed. The run took
27 minutes on eight threads, of which the change itself (edit, route
and final stage) took under a minute.

Change
======

``eco/lock_lost.tcl`` found the live nets by query. locked, the request
registers and the read data registers came by their kept names.
Tracking came as net ``_02444_``, the first net in the fanout of the
NCO's state register whose function over the two state bits is the
RTL's READ_TRACK (2'd2). The complement of the STATUS read strobe came
as net ``_01128_`` in the fanin of reacquired, proved over all 1,024
values of host_req, host_write and host_addr. The pair of clk_bb groups
with the least wire to the pins that the change joins was spare_g14 and
spare_g15, at x = 1,532.6 um in the south and north bands. Nine spares
were used (release 1.2's specification, Table 13). The script's own lines::

    ECO: locked u_lock.locked, tracking _02444_ (true), STATUS strobe complement _01128_
    ECO: 30 groups on the register file's clock and reset; spare_g14 and spare_g15 with about 1451 um of wire
    ECO: 0 violations left by the router
    ECO: 0 other nets rewired by the router, see build/eco1/edit/moved.txt
    ECO: 0 antenna violations

Table 1 gives the 20 nets that were routed again. The router moved no
other wire.

Table 1. Rerouted nets

=========================== ===== ========== =========
Net                         Loads Before um  After um
=========================== ===== ========== =========
eco1_locked_reported_n      1     --         8.90
eco1_locked_reported        3     --         246.18
eco1_locked_reported_last_n 1     --         25.80
eco1_lock_lost_hold_n       1     --         16.10
eco1_lock_lost_next         1     --         10.68
eco1_status_bit0            1     --         68.10
eco1_status_bit8            1     --         206.06
u_lock.locked               4     112.92     196.64
_02444_ (tracking)          5     119.12     201.26
_01128_ (strobe complement) 4     12.65      398.56
_02415_ (old D, bit 0)      1     4.10       66.92
_03308_ (old D, bit 8)      1     4.44       202.56
scan_q_23 (flop1 of g14)    2     17.73      250.94
scan_q_30 (flop1 of g15)    3     18.02      39.98
six tie nets of g14, g15    1-5   20-37      19-36
=========================== ===== ========== =========

New endpoints
=============

Table 2 gives the slack of the four new endpoints, before routing on
placement estimates and after routing on the extraction. No hold path
was short, so no spare buffer or added route length was used.

Table 2. New endpoints (ns)

================================ ======= ======= ======= =======
Endpoint                         Setup   Hold    Setup   Hold
                                 placed  placed  routed  routed
================================ ======= ======= ======= =======
spare_g14_flop1/D                4.009   0.306   4.316   0.273
spare_g15_flop1/D                3.289   0.261   3.423   0.271
u_regs.host_rdata[0]/D           2.107   0.411   2.151   0.372
u_regs.host_rdata[8]/D           1.511   0.326   1.643   0.320
================================ ======= ======= ======= =======

Setup is at the slow corner and hold at the fast one, in func mode.

Sign-off
========

The report's main lines::

    PASS  frozen       6 of 6 items passed          (base_layers, pins, outline, ports, pin_order, clock_tree: 0 changes)
    PASS  goals        6 of 6 items passed          (cells_added, cells_removed, cells_resized, cells_moved: 0)
    PASS  equiv        6 of 6 items passed          (4158 of 4158 registers' next states)
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed          (27 of 30, 20 of 20 control)
    PASS  drc          3 of 3 items passed          (862 rules)
    SIGNOFF PASS dimity_asrc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Table 3 compares the change with release 1.1 (run R16).

Table 3. Release 1.1 and the change

=============================== =============== ===============
Figure                          R16 (1.1)       R18 (change)
=============================== =============== ===============
Setup slack, slow, func         +0.915 ns       +0.915 ns
Hold slack, worst               +0.067 ns       +0.067 ns
Cells of the layout             39,228          39,228
Spares used                     0               9
Synthesized cells (reference)   32,811          32,898
Wire length                     2,202,900 um    2,204,546 um
Power on the workload           78.51 mW        78.51 mW
Static IR drop, VDD             0.092%          0.092%
Registers proved equal          4,156           4,158
Line and branch coverage        99.54%, 99.47%  99.55%, 99.48%
Region table, loop enable slack 5.245 ns        5.244 ns
=============================== =============== ===============

Every other row of the per-region table, the clock windows, skews,
clock slew and gated share are those of release 1.1, since the clock
trees are held. The scan shift run passed through all eight chains
(666 to 95 flops), the four-state run found no unknown output after
reset, and the scan function run with the patched bench checked 23,056
outputs. Before the patch covered it, the scan function run failed on
this layout (run R17, design review RR-5).

Not checked
===========

The spare reach rule counts spare_g14 and spare_g15 as whole groups,
although nine of their cells are now used, so the worst reach of
175.1 um reads as before. The next change near x = 1,533 um has seven
and six free gates there and one gated flop in each group.
