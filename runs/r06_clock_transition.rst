.. ====================================================================
.. r06_clock_transition.rst
.. Clock transition limit and the trees built to it
.. ====================================================================

==============================
R06 Clock Transition Limit
==============================

Neither SDC limited the slew on clock paths. The specification now holds
every pin of the three trees to 0.20 ns at both corners and in both modes
(section 11), and both SDC files set it with set_max_transition
-clock_path on every clock. checks/clock_slew.tcl reads the slew at every
pin below the clock ports on the final DEF and SPEF (ports and their first
buffers, trunk, regional gates, tree buffers, flop and memory clock pins),
one session a mode with both corners loaded, and ``make check-clock-slew``
runs it in func and shift. The slews are the same in both modes, since
the cells and parasitics are, so the tables give one figure for both.

The R05 layout, read under the new limit, fails at the slow corner::

    FAIL clock_slew func slow: worst 0.203 ns at clkbuf_3_5__f__00441_/A (buffer), limit 0.20 ns, 5 of 6100 pins over
    PASS clock_slew func fast: worst 0.132 ns at clk_macro_clk_link_8_buffer6121/A (buffer), limit 0.20 ns, 0 of 6100 pins over

The trunk (0.065 ns), the regional gates (0.078 ns), the flops (0.080 ns)
and the memories (0.053 ns) were far inside. The two worst nets were long
single levels on one sg13g2_buf_8. One level of the coef_a tree drove
0.185 pF of wire along the south row from x = 175 to 1,592 um. The
clk_link branch to eb1 was hung near the top of its tree at (1,657, 667)
and ran 1,350 um to the memory's padding.

With the limit in the SDC, the tree builder aims at four fifths of it on
the register pins and builds a leaner tree. That alone left 0.196 ns and
0.199 ns on the same two kinds of net, and one tree's first buffer was
placed 150 um from its regional gate, so the gate's weak output
(sg13g2_slgcp_1) reached 0.19 ns. Three changes to the clock tree stage
followed:

1. Tree wires are cut at 500 um (TREE_SPACING, -distance_between_buffers).
2. Memory branches start on sg13g2_buf_16 (HANG_BUFFER) instead of the
   tap buffer.
3. The first tree buffer below each regional gate is moved against the
   gate before the taps are balanced.

Table 1 compares the R05 layout, the committed flow on the current RTL
(commit 1e62e4f, which adds one register to the NCO) and this run, all at
the slow corner unless marked. Power is sign-off's on the workload.

Table 1. Clock slew before and after

=================================== ============ ============== ============
Figure                              R05          Committed flow R06
=================================== ============ ============== ============
Worst slew, slow (ns)               0.203        0.189          0.170
Worst slew, fast (ns)               0.132        0.121          0.074
Pins over 0.20 ns                   5 of 6,100   0 of 5,797     0 of 5,719
clk_bb tree buffers (ns)            0.203        0.175          0.165
clk_link tree buffers (ns)          0.201        0.189          0.170
clk_ring tree buffers (ns)          0.150        0.118          0.106
Trunk (ns)                          0.065        0.062          0.061
Regional gates (ns)                 0.078        0.092          0.078
Flop clock pins (ns)                0.080        0.080          0.142
Memory clock pins (ns)              0.053        0.053          0.051
Clock pins at typical (ps)          52.6         52.3           94.5
Clock skew, sign-off (ns)           0.198        0.206          0.166
Setup slack, sign-off (ns)          0.977        1.080          1.126
Hold slack, sign-off (ns)           0.052        0.038          0.016
Clock power (mW)                    12.37        11.04          9.86
Total power (mW)                    80.52        79.32          77.98
=================================== ============ ============== ============

The worst pin now has 15% of the limit in hand at the slow corner, for the
difference between the flow's extraction and sign-off's. The leaner tree
takes the leaves from 0.080 to 0.142 ns and saves 1.2 mW of clock power.
Sign-off's slack, clocks and electrical groups pass on this layout. Its
hold slack fell to 0.016 ns, on the path from u_link_rx.coarse_gray[3]
to the first stage of u_nco.u_sync_coarse3 in shift mode at the fast
corner. That path is a crossing in func, where its hold check is dropped,
so the flow never repairs it and only the balance of the clk_link and
clk_bb trees holds it.

The run was repeated on the flow with decap cells before detailed
routing (commit 9e67f59). It gave the same slews at every corner and
mode, the same sign-off slack (setup +1.126 ns, hold +0.016 ns),
+1.130 ns setup at the final stage and 78.03 mW on the workload. The
floorplan check, the early sign-off and the proof of equivalence passed
on its placed design.

Not checked here: the typical corner in the block's own check (sign-off
judges it against 150 ps), DRC and LVS of this layout, and the other
sign-off groups. The timer's own slew report (report_check_types
-max_slew) gave the library's 2.51 ns as the limit at the trunk buffers
instead of the SDC's clock-path value, so sign-off's electrical group
does not see this limit on clock pins, and only the block's own check
does.
