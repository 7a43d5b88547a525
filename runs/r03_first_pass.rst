.. ====================================================================
.. r03_first_pass.rst
.. First routed database, GDS and whole sign-off
.. ====================================================================

=====================================
R03 First Pass to GDS and Sign-off
=====================================

The eight-tap design went from placement through the clock trunk, repair,
global and detailed routing to a merged GDS, and the whole sign-off ran
on it (flow of commit 0c70925, RTL of commit 51e6725).

Table 1 gives the stages at the slow corner, with hold at slow and fast.

Table 1. Stages

============================= ========= ===== =============== ======== ===== ==========
Stage                         WNS (ns)  TNS   Hold slow/fast  Overflow DRC   Cell area
============================= ========= ===== =============== ======== ===== ==========
placement                     +0.788    0     --              --       --    569,293
clock tree, repaired          +1.061    0     +0.202 / +0.100 --       --    590,963
global route, before repair   +1.067    0     -0.106 / -0.054 0        --    --
global route, repaired        +0.896    0     +0.207 / +0.101 0        --    593,958
final, extracted              +0.990    0     +0.185 / +0.091 0        0     593,991
sign-off                      +0.977    0     +0.213 / +0.052 --       0     593,991
============================= ========= ===== =============== ======== ===== ==========

The sign-off hold figure at fast is the shift mode's (+0.052 ns). Hold
repair added 234 cells, 196 of them delay cells, against the 1,000 that
the plan budgeted: the macro clock pins padded 0.2 ns ahead of their
registers take most of the SRAM input hold. The worst SRAM read is eb1
to rd_word at +1.166 ns, the coefficient macros +1.32 to +1.37 ns, and
the worst SRAM input hold +0.091 ns at fast (coef_a1 and coef_b0 data).

A first sign-off attempt was stopped: buffers that hung the memory clock
pins had the same names as their nets, the netlist reader rejected the
final netlist, and the extracted parasitics became ambiguous, which moved
coef_b1's clock arrival from 2.08 to 1.996 ns. Buffers and nets now get
distinct names, and the final stage stops if any instance shares a name
with a net.

The whole run then gave SIGNOFF FAIL on three checks, none of them in the
layout::

    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    FAIL  crossings    unlisted/func: 273 crossings without an entry
    ERROR record       runs/signoff.csv is missing

Every timing, clock, electrical, routing, antenna, DRC (with the extra
rules), LVS, power and IR check passed. The IR figure of this run (0.085%)
was fed over every TopMetal1 strap and is not the block's figure; the
feed points at the chip's TopMetal2 crossings came after it. The
crossings were listed with their schemes (11 of 11 pass), and the mutant
survivors went back to the testbench.
