.. ====================================================================
.. clock_regions.rst
.. Per-region clk_bb table of the 137.5 MHz grade
.. ====================================================================

===============================================
clk_bb Region Table, 137.5 MHz Grade
===============================================

Release 2.0. This table was written by checks/clock_tree.tcl (make
check-clock-tree with CHECK_CONFIG=dimity_asrc, and make handoff) on the
routed database of release 2.0, run R28, at the slow corner, and is
copied here unchanged below this paragraph. The layout is built for the
156.25 MHz grade, whose table (clock_regions_156m.rst) differs only in
the enable slack, by the 0.873 ns between the two periods. The five gates
hold 3,601 of the 3,999 clk_bb flops (90.0%, against the specification's
85%), spare flops included. Against release 1.3 the earliest pin moved
from 93 to 73 ps above 2.0 ns and the latest from 92 to 79 ps below
2.7 ns, and every enable keeps over 4.7 ns of slack.

The table gives the clk_bb sinks of each region at the slow corner. Early
min and late max carry the 5% derates and are held to 2.0 and 2.7 ns.
Mean and skew are nominal. Enable slack is the setup slack at the
gate's GATE pin with clk_bb at 137.5 MHz (7.273 ns). All times are in ns.

The earliest clk_bb pin lies 0.073 ns above 2.0 ns and the latest 0.079 ns
below 2.7 ns.

====== ================= ===== ====== ========= ======== ===== ===== ============
Region Gate              Flops Macros Early min Late max Mean  Skew  Enable slack
====== ================= ===== ====== ========= ======== ===== ===== ============
chan_i u_cg_chan_i.u_icg 1341  1      2.118     2.595    2.434 0.242 4.977
chan_q u_cg_chan_q.u_icg 1342  1      2.073     2.538    2.399 0.235 5.036
coef_a u_cg_coef_a.u_icg 162   2      2.193     2.621    2.481 0.188 4.765
coef_b u_cg_coef_b.u_icg 161   2      2.183     2.608    2.469 0.186 5.588
loop   u_cg_loop.u_icg   595   1      2.121     2.569    2.424 0.214 5.328
free   none              398   0      2.292     2.575    2.428 0.040 -
====== ================= ===== ====== ========= ======== ===== ===== ============
