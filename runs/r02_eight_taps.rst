.. ====================================================================
.. r02_eight_taps.rst
.. Synthesis and placement at eight taps
.. ====================================================================

=====================================
R02 Eight Taps on the Floorplan
=====================================

The first floorplan at eight taps (commit 51e6725) stopped in the pin
script::

    Error: run_floorplan.tcl, 54 the DAC pins do not fit beside the coefficient row

The core came out at 3,329.8 x 665.3 um for 52%, and the row of four
784.5 um coefficient macros, 20 um apart, takes 3,198 um of it. That
leaves 66 um at each end of the south edge, where each DAC group of 17
pins needed 180 um at the 10.08 um pitch. The DAC pins were given their
own pitch of 2.88 um (six Metal2 tracks), 49 um a group, and the
floorplan check holds each group to that pitch (commit 9646bce). The
interface specification gives the new pitch.

Table 1 compares the two placements, both at the slow corner in func
with scan flops, gates, derates and uncertainty, and ideal clocks.

Table 1. Six against eight taps

======================== ============ ============
Figure                   Six taps     Eight taps
======================== ============ ============
Cells after synthesis    26,924       32,882
Flops                    3,569        4,150
Core (um)                3,058 x 612  3,330 x 665
Placed utilization       53.2%        53.5%
Placed WNS               +0.578 ns    +0.788 ns
Placed TNS               0            0
======================== ============ ============

The SRAM paths of DR-6 before the clock tree, with ideal clocks:

- read, u_eb1 B_CLK to u_eb1.rd_word[31]: 5.53 ns access, 0.327 ns setup,
  slack +1.079 ns.
- input hold, u_coef.a_data[12] to u_coef_a1 A_DIN[60]: 0.881 ns library
  hold against 0.340 ns of arrival, slack -0.591 ns. This is the hold
  repair that the clock tree's early macro clocks and the delay cells
  must cover.

Equivalence of the placed netlist with the RTL was proved, the floorplan
check passed, and sign-off's early run gave SIGNOFF PARTIAL with lock,
sdc, constrained and exceptions passed.
