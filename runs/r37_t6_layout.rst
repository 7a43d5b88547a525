.. ====================================================================
.. r37_t6_layout.rst
.. First layout of the six-tap part
.. ====================================================================

=====================================
R37 First Layout of the Six-Tap Part
=====================================

The six-tap part was built from the RTL of commit 1d55eb3 with ``make
PART=t6 gds`` on eight threads, with the flow of commit 61e4e04. Its
first synthesis at 7.2727 ns froze the outline (specification, Section
18.3), and every later stage ran once with the eight-tap block's
settings but for those of flow/config_t6.mk. The whole flow took under
a minute after synthesis. Sign-off's layout checks then ran on the
final DEF at 137.5 MHz, without the checks that need the six-tap bench,
which was not yet written.

1 Outline
=========

Synthesis gave 26,693 cells with 3,518 flops. The floorplan stage counts
443,946 um2 of cells at their scan twins' area and 525,421 um2 of
macros, and the core of 6,360 sites by 162 rows holds 51.85% of them.

2 Placed timing
===============

Placement was judged at the slow corner in func mode with the scan
flops in place, the regional gates as cells, 5% OCV and 0.22 ns of
setup uncertainty, with ideal clocks. The worst paths are the
multipliers' partial products, as at eight taps:

::

   0.822  u_chan_i.product_high[2][1]$_DFF_P_/Q -> u_chan_i.product[2][31]$_DFF_P_/D
   0.859  u_chan_i.tap_sample[3][0]$_DFF_P_/Q -> u_chan_i.product_low[3][23]$_DFF_P_/D
   0.869  u_chan_q.product[5][1]$_DFF_P_/Q -> u_chan_q.group_sum[1][31]$_DFF_P_/D

With 0.82 ns to spare and no overflow in view, the run went on to
routing unchanged.

3 Stages
========

Table 1 gives each stage's figures at the slow corner, with hold at
the fast corner.

Table 1. Stages of the six-tap part

========== ========= ========= ======== ===== ====== ========================
Stage      WNS (ns)  Hold (ns) Overflow DRC   Util   Note
========== ========= ========= ======== ===== ====== ========================
placement  +0.822    --        --       --    53.59% 29 spare groups
clock tree +0.811    +0.101    --       --    54.46% 218 hold cells
global     +0.757    +0.098    0        --    54.59% 72,027 decap cells
detailed   --        --        --       0     --
ECO        +0.804    +0.046    --       0     --     one round, one resize
final      +0.804    +0.046    --       0     54.59% antenna 0
sign-off   +0.802    +0.027    --       0     --     hold func fast
========== ========= ========= ======== ===== ====== ========================

Sign-off's worst hold is at the fast corner in func mode, from
u_coef.b_data[9] into A_DIN[25] of u_coef_b1, a host write path whose
register sits beside the macro. It is met with 27 ps, against 67 ps at
eight taps.

4 Clocks and spares
===================

The clk_bb window is 2.093 to 2.617 ns with margins of 93 and 83 ps,
the earliest pin being u_coef_b0's clock, so the balancing of the
eight-tap flow found its aim on the shorter trunk without a change.
Skew reads 0.289 ns on clk_bb, 0.255 ns on clk_link and 0.005 ns on
clk_ring, 2,959 of 3,360 clk_bb flops (88.1%) sit behind the five
gates, and the least enable slack is 4.980 ns. The lattice gave 29
spare groups, and every register has a whole group within 164.1 um.

::

   PASS clk_bb margins: 0.093 ns above 2.0 and 0.083 ns below 2.7, at least 0.050 at both
   PASS gated share: 2959 of 3360 clk_bb flops (88.1%) behind the five gates, limit 85%
   PASS spare reach: 3518 registers, 0 farther than 200 um from a whole group, worst 164.1 um

5 Sign-off
==========

Sign-off passed 20 groups on the final DEF (size, structure, placement,
antenna, crossings, grid, equivalence, parasitics, corners, electrical,
slack, constraints, clocks, SDC, exceptions, macros, LVS, rtl, routing,
DRC). IR failed only because its activity run needs the bench, which
still instantiated the eight-tap top, and the function checks were not
run.

::

   SIGNOFF FAIL dimity_asrc_t6 (not signed off): 20 passed; failed: ir; not run: lock, design,
   bench, coverage, mutants, gatesim, frozen, power, rebuilt, levels, goals, faults, record

6 Recorded sign-off
===================

Once the bench served both parts (run R36, commit 02d2bca), sign-off ran
on the same final DEF with every check, first with the release bars and
then with ``--record``, which wrote the six-tap part's rows of
runs/signoff.csv. The release-bar run failed only its record check,
because no row was there yet; the recorded run passed:

::

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      27 of 30, control 20 of 20
   PASS  coverage     3 of 3 items passed      lines 99.49%, branches 99.28%
   PASS  faults       6 of 6 items passed
   PASS  power        5 of 5 items passed      52.43 mW on test=workload, typical corner
   PASS  ir           2 of 2 items passed      VDD 0.111%, VSS 0.065%
   PASS  drc          3 of 3 items passed      590 KLayout rules, no marker
   SIGNOFF PASS dimity_asrc_t6: 30 passed; not applicable: frozen, rebuilt, levels, record

The make targets of the own checks (utilization, clock trees, clock
slew, TopMetal2 spacing, spares, scan shift, four-state run, functional
run after scan, assertions, and each check's planted faults) passed on
this layout, and ``make PART=t6 handoff``, ``check-handoff`` and
``check-handoff-fails`` passed against the first sign-off run.
