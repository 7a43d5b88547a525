.. ====================================================================
.. r08_decap.rst
.. Decap cells in the free rows, DRC and LVS
.. ====================================================================

=====================================
R08 Decap Cells in the Layout
=====================================

Up to R05 the flow placed fill cells only, on the grounds that the kit's
decap cells break its rule M1.b. No run had shown that. R05's layout in
fact already held two sg13g2_decap_4 cells, which the router put back as
fill beside its antenna diodes, and its DRC was clean.

flow/decap.tcl now places sg13g2_decap_8 and sg13g2_decap_4 at the end of
global routing, after timing and antenna repair and ahead of the fill
cells. It maps the drop on VDD with analyze_power_grid, runs insert_decap
against a target of 3.0 nF, which the power section of the specification
derives from the standard cells' charge in one clk_bb cycle, and then
global_connect. The cells' capacitance (35.5 fF and 17.9 fF) was
simulated with the kit's transistor netlists and models at 1.2 V and
25 C, since their Liberty gives none. The final netlist leaves decap
cells out, as it leaves out fill.

The layout was built from commit fa94cc6 with these changes by
``make gds BUILD=build/decap THREADS=4`` with DECAP_CELLS set to both
cells. insert_decap placed 72,521 cells (2,446.2 pF) and stopped for
lack of room. The router's antenna repair then took five of them out for
six diodes and put one sg13g2_decap_4 back, so the final layout holds
72,517. The router ended with no violation. Sign-off's drc, lvs and
antenna checks on this layout passed::

    PASS  antenna      1 of 1 items passed, 28 s
    PASS  lvs          12 of 12 items passed, 846 s
    PASS  drc          3 of 3 items passed, 1415 s
            note: density was not checked

The DRC ran 862 KLayout rules, the extra rules among them, and found no
marker. The back-end deck logged ``Executing rule M1.b``, and the M1.b
category of its report (drc/back.lyrdb) holds no item, nor does any other
category of the front-end, back-end and well reports. Each of the six
parts of the extra rules ended with ``Number of DRC errors for maximum
rule set: 0``. LVS ``compared 128539 instances, 39295 nets and 112 ports`` with no
open, short or port fault. DECAP_CELLS is therefore set to both cells in
flow/config.mk, and fill cells take only the gaps of one to three sites.

Table 1 compares R05 with this run.

Table 1. R05 against R08

=========================== ================== ==========================
Figure                      R05 (fill only)    R08 (decap)
=========================== ================== ==========================
sg13g2_decap_8              0                  65,230
sg13g2_decap_4              2 [1]_             7,287
Decap capacitance           0.04 pF            2,446 pF
Fill cells                  83,734             17,185
DRC markers (862 rules)     0                  0
LVS                         12 of 12, 122,573  12 of 12, 128,539
                            instances          instances
Antenna                     pass               pass
Flow setup, slow (ns)       +0.990             +0.982
Flow hold, slow (ns)        +0.185             +0.186
Static IR drop              0.089%             not measured
=========================== ================== ==========================

.. [1] put back by the router beside its antenna diodes

The slack figures are the final stage's own, not sign-off's. Decap cells
draw only leakage, about 55 uW at the typical corner by Liberty, so the
static drop was not measured again.

What was not checked. Sign-off ran drc, lvs and antenna only: slack,
power, IR drop and the density rules were not run on this layout. No
dynamic drop analysis was run, so the droop of 68 mV that the
specification gives is an estimate by charge balance. The capacitance was
simulated at the typical corner only. The SRAMs are black boxes to both
decks. Other changes to the flow came in while the run was judged. A
later build from the changed tree with the committed config.mk placed
73,005 decap cells (2,470.6 pF), and its layout was not checked. The
kit's LEF gives the decap cells the class of fill (CORE SPACER), so an
ECO round that removes fill removes them too.
