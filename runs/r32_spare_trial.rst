.. ====================================================================
.. r32_spare_trial.rst
.. Metal-only spare trial at both grades on the release 2.1 layout
.. ====================================================================

================================================
R32 Spare Trial at Both Grades, Release 2.1
================================================

Every later metal-only change is judged at both grades, so the spare
trial of run R29 was made again on the release 2.1 layout (run R31's
final database) and judged by the two trial configurations, each with
its grade's limits, design description, frozen table of base layers,
pins, outline, ports, pin order and clock trees, and recorded row. The
trial layout does not ship::

    make spare-trial
    make signoff-spare-trial SIGNOFF_ARGS=--record

The run was made on the tree of commit dfcd18d, and runs/signoff.csv was committed
from it with this record.

Edit
====

The script took the same group as before, spare_g10 beside the chan_i
registers. The netlist of release 2.1 offers fewer live nets with 2.0 ns
of slack near the group, and the script took the first of each kind::

    Trial: spare_g10 at 977.8 438.5 um, 145.3 um from the middle of 1302 chan_i registers
    Trial: 6 live nets within 40.0 um of spare_g10 with 2.0 ns of setup slack
    Trial: inverter pair into _09363_ (driver _38832_/Y, 2 loads, setup slack 2.309 ns)
    Trial: spare_g10_flop0/D onto _09346_ (driver _38815_/X, 1 loads, setup slack 2.067 ns, 0.441 ns after the clock)
    Trial: 6 nets to route again: spare_g10_low0 spare_g10_low2 _09363_ spare_g10_inv_out spare_g10_inv4_out _09346_
    Trial: 0 violations left by the router
    Trial: 0 other nets rewired by the router, see build/spare_trial/edit/moved.txt
    Trial: 0 antenna violations

No other net was rewired by the router this time.

Sign-off
========

The two trial configurations took 55 minutes together on eight threads.
Every frozen item had 0 changes at both grades. The 137.5 MHz trial gave
SIGNOFF PASS, and the 156.25 MHz trial SIGNOFF OPEN on the same mutant
draw as the base (25 of 30, the pending row of the grade), with every
other check passing::

    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS dimity_asrc_spare_trial: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN dimity_asrc_156m_spare_trial (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record

Table 1 sets the trial's figures beside the base's (run R31).

Table 1. Trial against base

======================= ============ ============ ============ ============
Figure                  Base, 137.5  Trial, 137.5 Base, 156.25 Trial, 156.25
======================= ============ ============ ============ ============
Setup slack (ns)        +1.3202      +1.3202      +0.44755     +0.44755
Hold slack (ns)         +0.067436    +0.067436    +0.067436    +0.067436
Power (mW)              59.593       59.595       71.553       71.556
Wire length (um)        2,208,379    2,208,443    2,208,379    2,208,443
Timed endpoints         19,230       19,232       19,230       19,232
======================= ============ ============ ============ ============

The layout checks on the trial's DEF passed at each grade, with the
three spares listed as used and the window and enables unchanged::

    PASS clk_bb margins: 0.085 ns above 2.0 and 0.060 ns below 2.7, at least 0.050 at both
    PASS enable coef_a: setup slack 3.784 ns at u_cg_coef_a.u_icg/GATE     (156.25 MHz)
    PASS spares used: all 3 listed spares in use, spare_g10_inv, spare_g10_inv4, spare_g10_flop0

Scan shift and the scan function run passed on the trial's final
netlist at each grade's clock::

    PASS scan shift: 8 chains, 924 cycles at 50 MHz
    PASS scan function: 8 chains loaded, resets from the scan state, 23058 outputs checked at clk_bb 7.2727 ns
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns

Not run on the trial layout: the four-state check, which reads the
synthesized netlist. No test observes the edit itself, since the
inverter pair keeps the function and the moved flop's Q still feeds
only its chain.
