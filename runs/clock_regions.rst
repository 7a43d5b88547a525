.. ====================================================================
.. clock_regions.rst
.. Per-region clk_bb table of the 137.5 MHz grade
.. ====================================================================

===============================================
clk_bb Region Table, 137.5 MHz Grade
===============================================

Release 2.1. This table was written by checks/clock_tree.tcl (make
check-clock-tree with CHECK_CONFIG=dimity_asrc, and make handoff) on the
routed database of release 2.1, run R31, at the slow corner, and is
copied here unchanged below this paragraph. The layout is built for the
156.25 MHz grade, whose table (clock_regions_156m.rst) differs only in
the enable slack, by the 0.873 ns between the two periods. The five gates
hold 3,602 of the 4,005 clk_bb flops (89.9%, against the specification's
85%), spare flops included. The coef_a and coef_b gates take their
enables from the coefficient store (u_coef.gate_en[0] and [1]). Against
release 2.0 the earliest pin moved from 73 to 85 ps above 2.0 ns and the
latest from 79 to 60 ps below 2.7 ns, after the ECO stage trimmed the
root on the extracted routes, and every enable keeps over 4.6 ns of
slack.

The table gives the clk_bb sinks of each region at the slow corner. Early
min and late max carry the 5% derates and are held to 2.0 and 2.7 ns.
Mean and skew are nominal. Enable slack is the setup slack at the
gate's GATE pin with clk_bb at 137.5 MHz (7.273 ns). All times are in ns.

The earliest clk_bb pin lies 0.085 ns above 2.0 ns and the latest 0.060 ns
below 2.7 ns.

====== ================= ===== ====== ========= ======== ===== ===== ============
Region Gate              Flops Macros Early min Late max Mean  Skew  Enable slack
====== ================= ===== ====== ========= ======== ===== ===== ============
chan_i u_cg_chan_i.u_icg 1343  1      2.085     2.528    2.389 0.212 5.031
chan_q u_cg_chan_q.u_icg 1344  1      2.141     2.589    2.444 0.212 4.85
coef_a u_cg_coef_a.u_icg 160   2      2.190     2.640    2.506 0.209 4.657
coef_b u_cg_coef_b.u_icg 160   2      2.170     2.586    2.452 0.179 4.871
loop   u_cg_loop.u_icg   595   1      2.134     2.585    2.432 0.216 5.308
free   none              403   0      2.222     2.535    2.403 0.075 -
====== ================= ===== ====== ========= ======== ===== ===== ============
