.. ====================================================================
.. r39_slow_window.rst
.. New layouts of both parts, closed on the slow extraction
.. ====================================================================

====================================================
R39 New Layouts Closed on the Slow-Corner Extraction
====================================================

Both parts were built again from synthesis after the phase detector's
mend (commit 5638918), with ``make gds`` and ``make PART=t6 gds`` on
eight threads each, side by side. The clock tree check then measured
the clk_bb window, clk_link's bound, skew and the region tables on
sign-off's slow-corner extraction, with the derates, where release 3.0
had read them on the flow's nominal extraction. Eight builds were made
in this run. The flow of commit 545dfb5 gives the last, which repeated
the sixth byte for byte (final DEF md5 646b1850 at eight taps and
b6cb7717 at six).

1 The window on the slow extraction
===================================

Sign-off's slow corner takes the platform's one set of extraction rules
with every capacitance 1.12 times nominal, as its note says
(``IHP_rcx_patterns.rules is nominal only: max and min RC are its
capacitance times 1.12 and 0.88``). On that extraction the first build
with release 3.0's flow showed the window about 0.1 ns (eight taps) and
0.17 ns (six taps) later than the flow had aimed, and the ECO stage's
root trim, which only resizes the last two root buffers, could not take
it back:

::

   eight taps  ECO: clk_bb window 2.147 to 2.749 ns, margins 0.147 and -0.049
               ECO: root buffers sg13g2_buf_8 and sg13g2_buf_8 from sg13g2_buf_4 and sg13g2_buf_2,
                    -0.064 ns for a shift of -0.098 ns
               ECO: after the round clk_bb window 2.086 to 2.682 ns, margins 0.086 and 0.018
   six taps    ECO: clk_bb window 2.257 to 2.803 ns, margins 0.257 and -0.103
               ECO: after the round clk_bb window 2.222 to 2.764 ns, margins 0.222 and -0.064

At eight taps the window was also 0.60 ns wide, so that no trim could
have left 50 ps at both edges. Its coef_a and coef_b regions came out
0.1 ns later than the others on the extraction, though the clock tree
stage had given every region one mean on the placement estimates.

2 Fixes
=======

- The ECO stage has OpenROAD extract its DEF and scale the slow and fast
  corners by 1.12 and 0.88 (flow/corner_spef.tcl), so that its window,
  trim and repairs see sign-off's corners. The clock tree and global
  route stages scale the platform's wire capacitance for each scene the
  same way (flow/corner_rc.tcl).
- CLOCK_TARGET falls from 2.46 to 2.30 ns, a root buffer below the mean
  that centres the window, so that the global-route trim adds delay
  rather than needing to remove it. That trim puts its whole buffers
  into clk_link's and clk_ring's roots as well, since a build that added
  one to clk_bb alone left clk_link 0.12 ns early and scan_clk's skew at
  0.603 ns over the three trees.
- The ECO stage balances the regions on the extraction: where a margin
  is short, the latest region gives up a pad buffer at its tap, or the
  earliest takes one, while the means spread by over three quarters of
  a pad's delay. A balance on the global routes' estimates was tried in
  the second build and taken out, because it ranked chan_q latest where
  the extraction found it earliest.
- The checks read the sign-off run's slow and fast parasitics and fail
  where the file is missing. Skew is the latest late arrival less the
  earliest early one.

3 Slew on the tie-high net
==========================

The third build met the window (85 and 74 ps at eight taps), but
sign-off's electrical check failed at the slow corner on nine RESET_B
pins of coefficient capture registers:

::

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_coef.b_capture_upper[42]$_DFF_P_/RESET_B
        2.794 ns (at most 2.507)

These hang on the one tie-high net of synthesis (3,449 loads), which the
placement's repair had buffered into chains of sg13g2_buf_1, the last of
them driving 0.42 pF over 1.4 mm. The router's timer gives a constant
net no slew (0 ns at that buffer's output, 0.69 ns at the flop) and never
repaired it. The placement script now holds the net out of the first
placement and gives it 1,215 tie cells (1,008 at six taps) of up to
eight loads within 25 um; the router's own tie repair had given four,
because the first placement had already buffered the net. The sixth
build passed sign-off's electrical check at both parts.

4 Memory branch
===============

On the slow extraction the clock slew check read 0.199 ns at the slow
corner on the eight-tap block, at the pad buffer in front of a clk_link
memory, whose hang buffer drives 1.3 mm of wire from beside the tree
level it hangs on. The seventh build placed each hang buffer halfway to
its memory. That left clk_link's root buffer driving the long wire
(0.31 ns at four pins), and the ECO stage stopped on four limit
violations. It was taken back, and the eighth build repeated the sixth.

5 Result
========

Table 1 gives the window at each step of the last build, at the slow
corner with OCV.

Table 1. clk_bb window (ns)

============================== ==================== ====================
Step                           Eight-tap block      Six-tap part
============================== ==================== ====================
Global routes, after the trim  2.091 to 2.623       2.094 to 2.605
Extraction, before the ECO     2.121 to 2.649       2.101 to 2.644
ECO moves                      coef_b and coef_a    no pad, root
                               pads out, root       buf_8 and buf_2
                               buf_4 and buf_8      (-0.022 ns)
                               (-0.009 ns)
Final layout                   2.080 to 2.622       2.081 to 2.621
Margins (ps)                   80 and 78            81 and 79
============================== ==================== ====================

Table 2 gives the stages of the last build at the slow corner, with hold
at the fast corner. The eight-tap block is built for 156.25 MHz.

Table 2. Stages of the last build (ns)

========== ============= ============ ============= ============
Stage      Setup, eight  Hold, eight  Setup, six    Hold, six
========== ============= ============ ============= ============
clock tree +0.400        +0.100       +1.110        +0.100
global     +0.372        +0.102       +0.357        +0.101
ECO        +0.369        +0.076       +1.152        +0.078
========== ============= ============ ============= ============

Sign-off's timing, electrical and clock groups then passed on both
final DEFs, and the clock tree and clock slew checks passed on that
run's parasitics at both parts (run R40 gives the full sign-off).
