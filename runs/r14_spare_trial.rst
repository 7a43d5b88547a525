.. ====================================================================
.. r14_spare_trial.rst
.. Metal-only change on the spare cells, and its sign-off
.. ====================================================================

==============================
R14 Metal-Only Spare Trial
==============================

Release 1.1 places 32 spare groups in the base layers, so that the next
change to the block can be made in metal alone. This trial makes such a
change on a final layout with the spares, routes it in metal only, and
judges the result by a whole sign-off run of its own configuration,
``signoff/dimity_asrc_spare_trial.toml``. That configuration includes
the specification's limits and holds base layers, pins, outline, ports,
pin order and the clock tree against the base's final DEF. The change
keeps the function, so that equivalence judges the edit and not a new
logic. The trial layout does not ship.

The base is commit e1eee79, whose flow is that of d223206, the commit
that adds the spare groups. The flow rebuilt it from the RTL into
build/spare_trial_base in 46 s. Its final DEF is byte for byte that of
release 1.1 (run R16, commit 368032a), so the trial was made on the
release's own layout. Its final database holds 39,228 cells, 480 of them
in the spare groups. The trial ran on four threads, and its recorded
sign-off on eight::

    make final BUILD=build/spare_trial_base THREADS=4
    make spare-trial BUILD=build/spare_trial_base THREADS=4 -o build/spare_trial_base/final/dimity_asrc.odb
    make signoff-spare-trial BUILD=build/spare_trial_base THREADS=8 SIGNOFF_ARGS=--record \
        -o build/spare_trial_base/final/dimity_asrc.odb

A first run on an earlier build of the uncommitted spare change chose
the same group and nets and gave the same verdict.

Edit
====

``eco/spare_trial.tcl`` reads the final database with its parasitics.
It takes the spare groups whose first flop hangs on the chan_i gate and
uses the one nearest the middle of the I channel's registers. It then
lists the nets whose pins all lie within 40 um of that group, with at
least 2.0 ns of setup slack and no clock, reset, scan enable, scan
input, macro pin or port on them. Eighteen nets qualified. The nearest
one with two or more loads takes the inverter pair. The nearest other
one with fewer than eight loads, whose early arrival comes at least
0.3 ns after the spare flop's clock at the fast corner, takes the flop's
D. Table 1 gives the edit.

Table 1. Cells and nets of the edit

============== ==========================================================
Item           Edit
============== ==========================================================
Group          spare_g10, centred at 977.8, 438.5 um, flop0 on chan_i
Inverter pair  spare_g10_inv (sg13g2_inv_1), spare_g10_inv4 (sg13g2_inv_4)
Live net       _10064_ from _38708_/X, now driving spare_g10_inv/A only
Moved loads    _38727_/B and _38745_/A1, now on spare_g10_inv4_out
Spare flop     spare_g10_flop0/D from its tie (spare_g10_low2) to _10084_
Flop's net     _10084_ from _38728_/Y, one load before and two after
============== ==========================================================

The edit runs inside an incremental global route. The spare inverters
are dont_touch, which also bars rewiring their pins, so the flag is
lifted for the rewiring and set again after it. The wires of the six
nets whose pins changed are destroyed, the global route is closed, and
the detailed router runs with the flow's layers and seed. The script
compares the master, place, orientation and status of every cell
before and after the route and stops without writing a database if one
differs. It stopped so when a copy of the script moved spare_g10_nand2
by one site ahead of the comparison. It also compares every entry of
every other net's wire and lists the nets that the router changed.

Rerouted nets
=============

The router left no violation and no antenna violation. Table 2 gives
the lengths of the six nets of the edit.

Table 2. Rerouted nets

=================== ===== =========== ==========
Net                 Loads Before (um) After (um)
=================== ===== =========== ==========
spare_g10_low0      6     31.23       27.68
spare_g10_low2      4     37.46       18.56
_10064_             1     14.28       7.56
spare_g10_inv_out   1     --          1.44
spare_g10_inv4_out  2     --          20.48
_10084_             2     4.89        9.57
=================== ===== =========== ==========

The router also moved one wire of a net it was not given. On _10050_, a
Metal2 jog beside the group shifted 0.42 um north, and the net kept its
23.94 um. Sign-off counts seven rerouted nets for this reason. The
trial's DEF differs from the base's in these seven nets alone, and its
components are the same line for line. A first form of the script
compared only lengths and bounding boxes and missed this move.

On the trial's own extraction the path through the pair, from
u_chan_i.product[7][13] to u_chan_i.group_sum[1][32], went from 2.082 to
1.970 ns of setup slack at the slow corner. The new endpoint
spare_g10_flop0/D has 2.247 ns of setup slack and 0.437 ns of hold
slack at the fast corner.

Sign-off
========

The first whole run took 43.4 minutes. Every check passed but the
record, since runs/signoff.csv held no figures of this configuration::

    PASS  antenna      1 of 1 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  lvs          12 of 12 items passed, 551 s
    PASS  routing      6 of 6 items passed, 636 s
    PASS  frozen       6 of 6 items passed, 742 s
    PASS  slack        39 of 39 items passed, 828 s
    PASS  drc          3 of 3 items passed, 2150 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dimity_asrc_spare_trial: run once with --record, and commit it
    figures: ... cell_area_um2=5.9791e+05 wire_length_um=2.2029e+06 power_mw=78.513 period_ns=7.2727
             setup_slack_ns=0.91463 hold_slack_ns=0.066659
    SIGNOFF FAIL dimity_asrc_spare_trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The trial's figures were then recorded with a second whole run (23.4
minutes on eight threads, commit 368032a's scripts, the same trial
layout), whose verdict was::

    PASS  frozen       6 of 6 items passed, 178 s
    PASS  routing      6 of 6 items passed, 553 s
    PASS  lvs          12 of 12 items passed, 759 s
    PASS  drc          3 of 3 items passed, 1337 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dimity_asrc_spare_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen items and the layout's faults read::

    pass base_layers : 0 changes
    pass pins : 0 changes
    pass outline : 0 changes
    pass ports : 0 changes
    pass pin_order : 0 changes
    pass clock_tree : 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
    pass opens : 0 of 39369 signal nets open
    pass rules : 0 violations
    pass nets : 0 nets break an antenna rule
    pass deck : ran 862 KLayout rules
    pass top/dimity_asrc : compared 128492 instances, 39689 nets and 112 ports
    pass registers : 4156 of 4156 registers' next states proved equal to the synthesised netlist

Sign-off's slack check on the base, run alone, gave the same figures in
every mode and corner (setup +0.915 ns at slow, hold +0.067 ns in func
and in shift at fast). The worst paths do not pass through the edit.

Clock window
============

The block's clock tree and clock slew checks ran on the base's and the
trial's DEF and parasitics. Their verdict lines and per-region tables
are the same. Table 3 gives the window, and the worst clock transition
stayed at 0.162 ns.

Table 3. Clock window before and after the edit (ns)

========================== ===================== =====================
Figure                     Base                  Trial
========================== ===================== =====================
clk_bb earliest, derated   2.036 (capture A_CLK) 2.036 (capture A_CLK)
clk_bb latest, derated     2.550                 2.550
clk_link latest, derated   2.584                 2.584
clk_bb skew, nominal       0.286                 0.286
clk_link skew, nominal     0.214                 0.214
clk_ring skew, nominal     0.007                 0.007
scan_clk skew, nominal     0.345                 0.345
Gated share of clk_bb      90.1% (3,602/3,999)   90.1% (3,602/3,999)
========================== ===================== =====================

Failed or unchecked
===================

The block's spare check at first read only a release's layout, before
any change uses a spare, so on the trial it failed in the two items that
the edit changes::

    FAIL spare gates: gate outputs with a load: 2, such as spare_g10_inv/Y drives spare_g10_inv4/A; spare_g10_inv4/Y drives _38745_/A1
    FAIL spare flops D: flops with D off a tie cell: 1, such as spare_g10_flop0/D is on _10084_

A real change would have failed it in the same way. The check now takes
the spares that a change lists (SPARES_USED, which the trial script
writes), requires those in use and holds the rest to the release's
rules. With the recorded run it passed::

    PASS spare gates: no output of the 318 unused gates drives a load
    PASS spare flops D: D of all 63 unused flops on tie cells
    PASS spares used: all 3 listed spares in use, spare_g10_inv, spare_g10_inv4, spare_g10_flop0
    PASS spare reach: 4151 registers, 0 farther than 200 um from a whole group, worst 175.1 um

The detailed router repairs an antenna fault by adding a diode cell
unless it is told not to. None arose here. The script's guard stops the
change before any database is written if a cell is added, so a change
that meets such a fault must be routed again with that repair off, which
the trial did not try.

The frozen table does not hold logic. Tried alone, that item accepted
the inverter pair and flagged only spare_g10_flop0 (its cell or an
input differs), because the flop's D now has a function. Equivalence
judges the function instead. The spare flop's Q still feeds only its
scan chain, so its new D is timed but changes no output, and no test
observes it.

Not checked: the kit's density rules, which sign-off's DRC leaves out,
and the inside of the SRAMs. The RTL check rests 853 of its 14,399
compare points on random cycles. The scan shift, scan function, reset
and TopMetal2 checks did not run on the trial. The trial used one group
and two of its cells. A spare flop whose Q drives logic, a spare group
on another clock and a change across a crowded channel were not tried.

Table 4 gives the time of each step.

Table 4. Run times on four threads

========================================== =====================
Step                                       Time
========================================== =====================
Base, from the RTL to the final stage      46 s
Edit and route (detailed route 1.5 s)      13 s
Final views and parasitics                 4 s
GDS merge                                  3.5 s
Sign-off, whole run                        43.4 min (23.4 on 8 threads)
Clock tree, clock slew and spare checks    1.4 min
Sign-off slack and electrical on the base  2.1 min
========================================== =====================

The longest checks of the whole run were the mutants (2,601 s), IR drop
(2,539 s) and the gate-level simulations (2,244 s), which ran side by
side. The base's slack run used two threads beside the whole run.
