.. ====================================================================
.. clock_regions_t6.rst
.. Per-region clk_bb table of the six-tap part
.. ====================================================================

=====================================
clk_bb Region Table, Six-Tap Part
=====================================

Release 3.0. This table was written by checks/clock_tree.tcl (make
PART=t6 check-clock-tree, and make PART=t6 handoff) on the routed
database of the six-tap part, run R37, at the slow corner, and is copied
here unchanged below this paragraph. The five gates hold 2,959 of the
3,360 clk_bb flops (88.1%, against the specification's 85%), spare
flops included.

The table gives the clk_bb sinks of each region at the slow corner. Early
min and late max carry the 5% derates and are held to 2.0 and 2.7 ns.
Mean and skew are nominal. Enable slack is the setup slack at the
gate's GATE pin with clk_bb at 137.5 MHz (7.273 ns). All times are in ns.

The earliest clk_bb pin lies 0.093 ns above 2.0 ns and the latest 0.083 ns
below 2.7 ns.

====== ================= ===== ====== ========= ======== ===== ===== ============
Region Gate              Flops Macros Early min Late max Mean  Skew  Enable slack
====== ================= ===== ====== ========= ======== ===== ===== ============
chan_i u_cg_chan_i.u_icg 1055  1      2.103     2.575    2.423 0.238 4.98
chan_q u_cg_chan_q.u_icg 1054  1      2.119     2.617    2.433 0.261 5.002
coef_a u_cg_coef_a.u_icg 127   2      2.095     2.541    2.411 0.215 5.054
coef_b u_cg_coef_b.u_icg 127   2      2.093     2.564    2.430 0.238 5.072
loop   u_cg_loop.u_icg   596   1      2.104     2.559    2.416 0.221 5.423
free   none              401   0      2.232     2.509    2.373 0.041 -
====== ================= ===== ====== ========= ======== ===== ===== ============
