.. ====================================================================
.. r26_spare_trial.rst
.. Metal-only spare trial on the release 1.3 layout
.. ====================================================================

=========================================
R26 Spare Trial on the New Base Layers
=========================================

Release 1.3 replaces the base layers, so the metal-only route of run R14
was tried again on them. ``eco/spare_trial.tcl`` finds its group, nets
and endpoints by query, so it ran unchanged on the final database of the
recorded build (run R25), and its own configuration,
``signoff/dimity_asrc_spare_trial.toml``, judged the result with the
specification's limits and a frozen table that keeps base layers, pins,
outline, ports, pin order and clock trees of the base's final DEF. The
edit keeps the function (an inverter pair into a live net, a spare
flop's D onto another), so the base's synthesized netlist stays the
reference. The trial layout does not ship::

    make spare-trial
    SIGNOFF_ARGS=--record make signoff-spare-trial

Edit
====

The script took the same group as in R14, and new nets, since the
netlist's net names follow the new synthesis::

    Trial: spare_g10 at 977.8 438.5 um, 141.3 um from the middle of 1302 chan_i registers
    Trial: 51 live nets within 40.0 um of spare_g10 with 2.0 ns of setup slack
    Trial: inverter pair into _13756_ (driver _42485_/Y, 2 loads, setup slack 3.998 ns)
    Trial: spare_g10_flop0/D onto _18832_ (driver _47561_/X, 1 loads, setup slack 2.880 ns, 0.640 ns after the clock)
    Trial: 0 violations left by the router
    Trial: 1 other nets rewired by the router, see build/spare_trial/edit/moved.txt
    Trial: 0 antenna violations

Table 1 gives the six nets of the edit. The router also moved a wire of
u_chan_i.product_high[7][14], which went from 38.06 to 38.38 um.

Table 1. Rerouted nets

=================== ===== =========== ==========
Net                 Loads Before (um) After (um)
=================== ===== =========== ==========
spare_g10_low0      6     31.23       26.76
spare_g10_low2      4     35.73       18.56
_13756_             1     11.59       29.30
spare_g10_inv_out   1     --          2.28
spare_g10_inv4_out  2     --          36.78
_18832_             2     6.86        32.66
=================== ===== =========== ==========

Sign-off
========

The whole run took 23 minutes on eight threads and recorded the trial's
figures in runs/signoff.csv, which held release 1.1's::

    PASS  frozen       6 of 6 items passed, 121 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  lvs          12 of 12 items passed, 395 s
    PASS  drc          3 of 3 items passed, 1346 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... wire_length_um=2.1783e+06 power_mw=77.856 setup_slack_ns=1.3213 hold_slack_ns=0.057081
             timed_endpoints=19184
    SIGNOFF PASS dimity_asrc_spare_trial: 30 passed; not applicable: rebuilt, levels, faults, record

Each frozen item read 0 changes. The layout checks on the trial's DEF
passed with the three spares listed as used::

    PASS clk_bb margins: 0.093 ns above 2.0 and 0.092 ns below 2.7, at least 0.050 at both
    PASS spares used: all 3 listed spares in use, spare_g10_inv, spare_g10_inv4, spare_g10_flop0
    PASS spare flops D: D of all 63 unused flops on tie cells

The scan shift and scan function checks then ran on the trial's final
netlist and passed, the chain through spare_g10_flop0 included::

    PASS chain 3: 668 flops, 256 bits out of scan_out[3] after exactly 668 cycles
    PASS scan shift: 8 chains, 924 cycles at 50 MHz
    PASS scan function: 8 chains loaded, resets from the scan state, 23058 outputs checked at clk_bb 7.2727 ns

Not run on the trial layout: the four-state check, which reads the
synthesized netlist. No test observes the edit itself, since the
inverter pair keeps the function and the moved flop's Q still feeds
only its chain (as in R14).
