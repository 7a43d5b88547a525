.. ====================================================================
.. r29_spare_trial.rst
.. Metal-only spare trial at both grades on the release 2.0 layout
.. ====================================================================

================================================
R29 Spare Trial at Both Grades
================================================

A metal-only change on a layout that carries two grades must hold the
faster grade's slack, which is 0.873 ns below the block's on every path
inside one clock. The spare trial of runs R14 and R26 was therefore
made again on the release 2.0 layout (run R28's final database) and
judged by two configurations, ``signoff/dimity_asrc_spare_trial.toml``
and ``signoff/dimity_asrc_156m_spare_trial.toml``. Each includes its
grade's limits, design description and the shared settings, keeps the
frozen table of base layers, pins, outline, ports, pin order and clock
trees, and has its own recorded row. The trial layout does not ship::

    make spare-trial
    make signoff-spare-trial SIGNOFF_ARGS=--record

The run was made at commit bbd0ae0 and recorded in runs/signoff.csv
(commit 5998054).

Edit
====

The script took the same group as before. Its live nets are chosen with
2.0 ns of setup slack at the faster grade, since the flow's constraints
are now those of 6.4 ns::

    Trial: spare_g10 at 977.8 438.5 um, 110.6 um from the middle of 1302 chan_i registers
    Trial: 31 live nets within 40.0 um of spare_g10 with 2.0 ns of setup slack
    Trial: inverter pair into _12796_ (driver _42070_/Y, 2 loads, setup slack 2.087 ns)
    Trial: spare_g10_flop0/D onto _21291_ (driver _50565_/Y, 1 loads, setup slack 3.258 ns, 0.324 ns after the clock)
    Trial: 0 violations left by the router
    Trial: 1 other nets rewired by the router, see build/spare_trial/edit/moved.txt
    Trial: 0 antenna violations

The inverter pair costs its net 0.12 ns at 6.4 ns (2.087 to 1.967 ns of
slack). Table 1 gives the six nets of the edit. The router also moved a
wire of _12802_, which went from 35.09 to 36.05 um.

Table 1. Rerouted nets

=================== ===== =========== ==========
Net                 Loads Before (um) After (um)
=================== ===== =========== ==========
spare_g10_low0      6     32.44       26.22
spare_g10_low2      4     37.46       18.12
_12796_             1     10.10       34.34
spare_g10_inv_out   1     --          2.83
spare_g10_inv4_out  2     --          43.20
_21291_             2     62.04       72.74
=================== ===== =========== ==========

Sign-off
========

Each trial configuration took about 24 minutes on eight threads, and
each gave SIGNOFF PASS with every frozen item at 0 changes::

    PASS  frozen       6 of 6 items passed, 115 s
    PASS  slack        39 of 39 items passed, 138 s
    PASS  routing      6 of 6 items passed, 568 s
    PASS  drc          3 of 3 items passed, 1326 s
    SIGNOFF PASS dimity_asrc_spare_trial: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS dimity_asrc_156m_spare_trial: 31 passed; not applicable: rebuilt, levels, record

Table 2 sets the trial's figures beside the base's (run R28).

Table 2. Trial against base

======================= ============ ============ ============ ============
Figure                  Base, 137.5  Trial, 137.5 Base, 156.25 Trial, 156.25
======================= ============ ============ ============ ============
Setup slack (ns)        +1.3382      +1.3382      +0.46549     +0.46549
Hold slack (ns)         +0.074697    +0.074702    +0.074697    +0.074702
Power (mW)              77.997       78.002       92.189       92.194
Wire length (um)        2,210,444    2,210,501    2,210,444    2,210,501
Timed endpoints         19,178       19,180       19,178       19,180
======================= ============ ============ ============ ============

The layout checks on the trial's DEF passed at each grade, with the
three spares listed as used and the window and enables unchanged::

    PASS clk_bb margins: 0.073 ns above 2.0 and 0.079 ns below 2.7, at least 0.050 at both
    PASS enable coef_a: setup slack 3.892 ns at u_cg_coef_a.u_icg/GATE     (156.25 MHz)
    PASS spares used: all 3 listed spares in use, spare_g10_inv, spare_g10_inv4, spare_g10_flop0

Scan shift and the scan function run passed on the trial's final
netlist at each grade's clock::

    PASS scan shift: 8 chains, 923 cycles at 50 MHz
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns
    PASS scan function: 8 chains loaded, resets from the scan state, 23058 outputs checked at clk_bb 7.2727 ns

Not run on the trial layout: the four-state check, which reads the
synthesized netlist. No test observes the edit itself, since the
inverter pair keeps the function and the moved flop's Q still feeds
only its chain.
