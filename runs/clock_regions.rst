.. ====================================================================
.. clock_regions.rst
.. Per-region clk_bb table of the 137.5 MHz grade
.. ====================================================================

====================================
clk_bb Region Table, 137.5 MHz Grade
====================================

Release 3.1. This table was written by checks/clock_tree.tcl (make
check-clock-tree with CHECK_CONFIG=dimity_asrc, and make handoff) on the
routed database of the eight-tap block, run R40, on sign-off's
extraction of the slow corner, and is copied here unchanged below this
paragraph. The 156.25 MHz grade's table (clock_regions_156m.rst) differs only in the enable
slack, by the 0.873 ns between the two periods. The five gates hold
3,604 of the 4,009 clk_bb flops (89.9%, against the specification's
85%), spare flops included. The coef_a and coef_b gates take their
enables from the coefficient store (u_coef.gate_en[0] and [1]).

The table gives the clk_bb sinks of each region at the slow corner, on
that corner's own extraction and with the 5% derates. Early min and late
max are held to 2.0 and 2.7 ns. Late mean is the mean late arrival, and
skew is the latest late arrival less the earliest early one. Enable slack
is the setup slack at the gate's GATE pin with clk_bb at
137.5 MHz (7.273 ns). All times are in ns.

The earliest clk_bb pin lies 0.080 ns above 2.0 ns and the latest 0.078 ns
below 2.7 ns.

====== ================= ===== ====== ========= ======== ========= ===== ============
Region Gate              Flops Macros Early min Late max Late mean Skew  Enable slack
====== ================= ===== ====== ========= ======== ========= ===== ============
chan_i u_cg_chan_i.u_icg 1343  1      2.171     2.551    2.533     0.380 4.81
chan_q u_cg_chan_q.u_icg 1344  1      2.199     2.587    2.563     0.388 4.903
coef_a u_cg_coef_a.u_icg 161   2      2.080     2.525    2.514     0.445 4.887
coef_b u_cg_coef_b.u_icg 161   2      2.089     2.540    2.521     0.452 4.672
loop   u_cg_loop.u_icg   595   1      2.111     2.563    2.536     0.451 5.279
free   none              405   0      2.304     2.622    2.584     0.318 -
====== ================= ===== ====== ========= ======== ========= ===== ============
