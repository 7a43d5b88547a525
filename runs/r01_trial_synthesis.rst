.. ====================================================================
.. r01_trial_synthesis.rst
.. First synthesis and placement at six taps
.. ====================================================================

=====================================
R01 Trial Synthesis at Six Taps
=====================================

The whole RTL at six taps was synthesized and placed on the designed
floorplan at commit 2c4da3f, with scan flops, regional gates, 5% derates
and uncertainty in, and ideal clocks.

Table 1 gives the figures.

Table 1. Six taps

========================= ==============
Figure                    Value
========================= ==============
Cells after synthesis     26,924
Flops                     3,569
Placed utilization        53.2%
Placed WNS (slow, func)   +0.578 ns
Placed TNS                0
========================= ==============

The count is 18% below the planned 33,000 cells. Synthesized alone, a
channel has 9,170 cells at six taps and about 12,150 at eight, so eight
taps bring the block to about 33,000, the nearest of the accepted tap
counts (4 to 8). TAPS was therefore set to 8, and the coefficient banks
follow the plan with two 1P 256x64 macros each. The worst placed paths
were the channels' product stages (u_chan_q.product[1][0] to
pair_sum[0][31], +0.578 ns) and the loop filter's KI product
(+0.664 ns), so no RTL change was needed for timing.
