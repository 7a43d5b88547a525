.. ====================================================================
.. clock_regions_t6.rst
.. Per-region clk_bb table of the six-tap part
.. ====================================================================

=====================================
clk_bb Region Table, Six-Tap Part
=====================================

Release 3.1. This table was written by checks/clock_tree.tcl (make
PART=t6 check-clock-tree, and make PART=t6 handoff) on the routed
database of the six-tap part, run R40, on sign-off's extraction of the
slow corner, and is copied here unchanged below this paragraph. The
five gates hold 2,958 of the 3,358 clk_bb flops (88.1%, against the
specification's 85%), spare flops included.

The table gives the clk_bb sinks of each region at the slow corner, on
that corner's own extraction and with the 5% derates. Early min and late
max are held to 2.0 and 2.7 ns. Late mean is the mean late arrival, and
skew is the latest late arrival less the earliest early one. Enable slack
is the setup slack at the gate's GATE pin with clk_bb at
137.5 MHz (7.273 ns). All times are in ns.

The earliest clk_bb pin lies 0.081 ns above 2.0 ns and the latest 0.079 ns
below 2.7 ns.

====== ================= ===== ====== ========= ======== ========= ===== ============
Region Gate              Flops Macros Early min Late max Late mean Skew  Enable slack
====== ================= ===== ====== ========= ======== ========= ===== ============
chan_i u_cg_chan_i.u_icg 1055  1      2.136     2.603    2.567     0.467 4.95
chan_q u_cg_chan_q.u_icg 1053  1      2.241     2.621    2.584     0.380 5.024
coef_a u_cg_coef_a.u_icg 127   2      2.081     2.532    2.521     0.451 5.111
coef_b u_cg_coef_b.u_icg 127   2      2.083     2.537    2.530     0.454 4.985
loop   u_cg_loop.u_icg   596   1      2.095     2.543    2.526     0.449 5.224
free   none              400   0      2.276     2.588    2.562     0.312 -
====== ================= ===== ====== ========= ======== ========= ===== ============
