.. ====================================================================
.. r24_window_centred.rst
.. New base layers with the clk_bb window centred
.. ====================================================================

==============================================
R24 New Base Layers, clk_bb Window Centred
==============================================

Release 1.3 rebuilds the layout from the RTL of commit eb46792, which
carries release 1.2's lock-loss record, with the floorplan, outline, pins,
grid, trunk, regions and spare groups of release 1.1. The first build,
with the flow of release 1.1 unchanged, left the earliest clk_bb pin
(the capture memory's clock) 44 ps above the 2.0 ns floor of the window
and the latest 138 ps below 2.7 ns. The root delay of clk_bb is added in
whole buffers of 0.124 ns and stops short of its aim, and one more
buffer would have taken the latest pin to within 8 ps of 2.7 ns. Release
1.2's layout had 36 and 150 ps.

Fix
===

``flow/clock_trim.tcl`` now trims the root on the global routes, after
the memories' own trim. It measures every clk_bb flop and memory clock
pin at the slow corner with the derates, as the clock tree check does,
and takes the shift that leaves equal margins at both edges. Whole root
buffers give 0.124 ns each. The root's last buffer drives the trunk's
first buf_16, and its size gives the finer step. Measured on this
layout, nominal:

============= ==========
Last buffer   Shift (ns)
============= ==========
sg13g2_buf_8  -0.034
sg13g2_buf_16 -0.022
sg13g2_buf_4  0
sg13g2_buf_2  +0.002
sg13g2_buf_1  +0.050
============= ==========

The stage log of the build reads::

    Clock: clk_bb window 2.022 to 2.566 ns, margins 0.022 and 0.134, shift 0.056
    Clock: root trim of 0 buffers of 0.124 ns and a last sg13g2_buf_1 (+0.050 ns), for 0.056 ns
    Clock: clk_bb window 2.069 to 2.617 ns after the trim, margins 0.069 and 0.083

The buf_1 leaves 0.117 ns of slew at the trunk's input, under the 0.20
ns limit. The clock tree check now holds both edges 50 ps inside the
window and reports each margin. On the extracted layout::

    PASS clk_bb late: latest 2.608 ns at u_coef.a_capture_upper[4]$_DFF_P_/CLK, limit 2.7, 0 pins over
    PASS clk_bb early: earliest 2.093 ns at u_lock.u_capture.u_macro/A_CLK, limit 2.0, 0 pins under
    PASS clk_bb margins: 0.093 ns above 2.0 and 0.092 ns below 2.7, at least 0.050 at both

Run on release 1.2's layout (run R20's), the same check fails on the
margin alone::

    PASS clk_bb late: latest 2.550 ns at u_coef.b_addr[0]$_DFF_P_/CLK, limit 2.7, 0 pins over
    PASS clk_bb early: earliest 2.036 ns at u_lock.u_capture.u_macro/A_CLK, limit 2.0, 0 pins under
    FAIL clk_bb margins: 0.036 ns above 2.0 and 0.150 ns below 2.7, at least 0.050 at both

Memory lead
===========

The memories lead their capture registers by MACRO_LEAD. Three builds of
the same RTL and flow, each in its own build folder with MACRO_LEAD given
on the command line, compare the leads. The read at 6.4 ns is the slack
of the elastic buffer read at 7.2727 ns less 0.873 ns.

Table 1. Memory lead

============ ============ ========== ===================== =============
Lead (ns)    Read, 6.4 ns Hold cells Margins after routing Window check
============ ============ ========== ===================== =============
0.15         +0.345       247        155 and 115 ps        pass
0.20         +0.450       219        93 and 92 ps          pass
0.23         +0.472       237        118 and 27 ps         fail
============ ============ ========== ===================== =============

The read needs no lead at 6.4 ns, and the hold cell count does not fall
past 0.2 ns, where the window starts to bind, so MACRO_LEAD stays at
0.2 ns. The 0.23 ns build was balanced on the global routes (76 and
57 ps) and lost 30 ps at the late edge after detailed routing and
extraction. The three builds moved between the global routes and
extraction by -30 to +42 ps, which the 50 ps margin has to absorb.

Result
======

Table 2. Before and after (flow's own figures)

=========================== ============== ==============
Figure                      First build    Centred
=========================== ============== ==============
clk_bb earliest, derated    2.044 ns       2.093 ns
clk_bb latest, derated      2.562 ns       2.608 ns
clk_bb skew, nominal        0.288 ns       0.280 ns
Setup, slow                 +1.321 ns      +1.323 ns
Hold, fast                  +0.088 ns      +0.079 ns
Clock slew, slow            --             0.164 ns
Cells                       38,875         38,871
=========================== ============== ==============

Not run here: sign-off, which run R25 gives on this layout.
