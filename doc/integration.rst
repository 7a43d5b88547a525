.. ====================================================================
.. integration.rst
.. Notes for placing the block in the chip
.. ====================================================================

===============================
Dimity-ASRC Integration Notes
===============================

Release 3.1, commit d0709d4

1 Block
=======

Dimity-ASRC is a hard block of 3,343.20 um by 680.40 um for the strip
between the link layer (north) and the DAC core (south). It is one flat
level with seven SRAMs inside. Signals use Metal1 to Metal5 and the supply
pins are TopMetal1 straps. TopMetal2 is left to the chip over the whole
block.

Release 3.1 holds two parts. The eight-tap block ``dimity_asrc`` is one
layout sold in two speed grades, the block's grade with clk_bb at
137.5 MHz and a faster grade with clk_bb at 156.25 MHz. Both are taken
through sign-off on the same final database, each against its own
limits, and Section 7 gives what differs between them at the chip. The
six-tap part ``dimity_asrc_t6`` is a block of its own for the same strip,
built from the same sources (Section 11). Every section before
Section 11 describes the eight-tap block. The release run R41, from a
clean checkout with the release bars, gave SIGNOFF PASS for both grades
and for the six-tap part with every own check, so all three are signed
off. The figures below are those of run R40, the recorded sign-off of
release 3.1, and of the hand-off made from it.

At the chip's side release 3.1 changes nothing at the pins, in the
register map, the outline or the supply grid of either part, and the
eight-tap block's pins still equal release 1.2's. Both layouts are new.
A marker taken after the CONTROL write that clears run is now ignored
(interface specification, Section 3.4). The clk_bb window, clk_link's
bound and the skew are now judged at the slow corner on that corner's
own extraction, the nominal extraction with every capacitance scaled by
1.12 as sign-off takes it, and both layouts were closed on it
(specification, Section 6.2). Earlier releases rebuild from their own
commits with ``make signoff`` (specification, Table 13).

2 Pins
======

Every signal pin is a 0.2 um by 0.8 um shape at the die edge, on Metal2 at
the north and south edges and on Metal3 at the west and east edges. Table 1
lists the pins by edge, in order along the edge (west to east on the north
and south edges, south to north on the west and east edges), with the
centre of each pin or run of pins. It was made by ``flow/pin_table.py``
from the final DEF. ``make handoff`` writes it again to ``pin_table.rst``
in the hand-off folder, and ``make check-handoff`` fails when this
document no longer holds it.

Table 1. Signal pins

===== ========================== ====== ====== ==== ================== ==========
Edge  Pins, in order             Dir    Layer  Axis Centre (um)        Pitch (um)
===== ========================== ====== ====== ==== ================== ==========
west  rst_bb_n                   input  Metal3 y    320.88
west  clk_bb                     input  Metal3 y    330.96
north link_lane0_data[0] to [15] input  Metal2 x    729.60 to 880.80   10.08
north rst_link_n                 input  Metal2 x    1656.48
north clk_link                   input  Metal2 x    1666.56
north link_valid                 input  Metal2 x    1676.64
north link_marker                input  Metal2 x    1686.72
north link_lane1_data[0] to [15] input  Metal2 x    2462.40 to 2613.60 10.08
east  scan_in[0] to [7]          input  Metal3 y    80.22 to 150.78    10.08
east  scan_out[0] to [7]         output Metal3 y    160.86 to 231.42   10.08
east  scan_en                    input  Metal3 y    241.50
east  test_mode                  input  Metal3 y    251.58
east  rst_ring_n                 input  Metal3 y    261.66
east  clk_ring                   input  Metal3 y    271.74
east  ring_in_valid              input  Metal3 y    281.82
east  ring_in_data[0] to [7]     input  Metal3 y    291.90 to 362.46   10.08
east  ring_out_valid             output Metal3 y    372.54
east  ring_out_data[0] to [7]    output Metal3 y    382.62 to 453.18   10.08
south dac_i_valid                output Metal2 x    9.60
south dac_i_data[15] to [0]      output Metal2 x    12.48 to 55.68     2.88
south dac_q_valid                output Metal2 x    3287.52
south dac_q_data[15] to [0]      output Metal2 x    3290.40 to 3333.60 2.88
===== ========================== ====== ====== ==== ================== ==========

The DAC pins take a 2.88 um pitch, six Metal2 tracks, because the
coefficient memories leave only the ends of the south edge free. Each DAC
group runs from west to east as valid, then data bit 15 down to bit 0.
Every input is registered at its pin and every output leaves
from a register at its pin.

3 Clocks
========

3.1 Entry points and insertion
------------------------------

Each clock enters at one pin of Table 1: clk_bb at the middle of the west
edge, clk_link at the centre of the north edge and clk_ring on the east
edge. Every port budget counts from a reference register of its clock, the
register whose arrival lies nearest the mean of its tree. Table 2 gives
the mean arrival at the registers, from the clock pin, and at the slow
corner the earliest and latest arrival at any register or memory clock pin
with the 5% derates, on that corner's own extraction. The reference
registers and their arrivals are those that the hand-off constraints name
in their comments, and they are the same at both speed grades, because the
clock trees do not depend on the period.

Table 2. Clock arrival at the registers (ns)

======== ================================================= ===== ===== ===========
Clock    Reference register                                Slow  Fast  Slow, OCV
======== ================================================= ===== ===== ===========
clk_bb   ``u_chan_i.product_high[2][10]$_DFF_P_/CLK``      2.426 1.075 2.080-2.622
clk_link ``u_link_rx.write_count[6]$_DFFE_PN0P_/CLK``      2.390 1.004 2.076-2.525
clk_ring ``u_ring.req_wdata[5]$_DFFE_PP_/CLK``             2.377 1.013 2.252-2.500
======== ================================================= ===== ===== ===========

The means are taken on each corner's own extraction, as sign-off takes
them. As sign-off times them, the registers at the clk_bb pins, DAC
outputs among them, sit within 55 ps of their own mean (2.426 ns at
slow, 1.554 ns at typical, 1.075 ns at fast), and those at the clk_link
pins within 20 ps.

3.2 DAC core tree
-----------------

The DAC output budget leaves 3.3 ns outside the block, counted from the
clk_bb edge at the reference register. The DAC core's capture registers
must therefore see clk_bb at the same insertion as the block's registers, measured from a
common branch point at the block's clk_bb pin: 2.43 ns at slow and 1.08 ns
at fast in Table 2, and inside the window of 2.0 to 2.7 ns at slow with OCV
that the block itself keeps. A DAC tree that arrives earlier by some amount
takes it from the 3.3 ns, and one that arrives later takes it from the hold
margin of the DAC interface. The two clock pins must be fed from the same
jitter-cleaned branch, so that no skew between chip branches enters this
budget.

The link budget of 2.9 ns counts the same way from the clk_link reference
register, so the link layer's launch registers must see clk_link at the
same insertion as the block's registers (2.39 ns at slow in Table 2)
from a common point of the PHY clock.

3.3 Shift
---------

In scan shift the chip's test controller drives one 50 MHz clock into all
three clock pins. The three trees are built to the same nominal insertion,
so the pins must be fed from points of equal delay.

4 Power
=======

The block's supply pins are vertical TopMetal1 straps across the whole
height of the die. Table 3, made by the same script as Table 1, gives them.

Table 3. Supply straps

=== ========= ====== ========== ================ ==========
Net Layer     Straps Width (um) Centre x (um)    Pitch (um)
=== ========= ====== ========== ================ ==========
VDD TopMetal1 66     2.20       44.52 to 3320.52 50.40
VSS TopMetal1 66     2.20       19.32 to 3295.32 50.40
=== ========= ====== ========== ================ ==========

The chip feeds the straps from horizontal TopMetal2 straps that cross the
block, through TopVia2 at every crossing of a strap with a pin of its own
net. The block's static drop is budgeted at 3% per rail from those
crossings, and the drop in the chip's grid above them is the chip's. The
figures assume straps at a pitch of 160 um, a VDD and a VSS strap in each
pitch, with the first VDD strap 60 um and the first VSS strap 100 um above
the south edge. With these feeds the sign-off drop (typical corner,
workload run) was 0.071% on VDD and 0.080% on VSS at 60.25 mW and
137.5 MHz, and 0.084% and 0.092% at 72.33 mW and 156.25 MHz. A chip grid
with a wider pitch or fewer crossings must be judged again.

The block draws nothing on TopMetal2, so only the chip's own straps meet
the kit's rule TM2.bR over it: where a TopMetal2 line is wider than 5 um
and runs beside another for more than 50 um, the two must be at least
5 um apart. This holds for power straps as well as signals.

5 Resets
========

Each domain has its own active-low reset, asynchronous in assertion and
released through a two-stage synchronizer of its own clock. At power-up
and after scan shift the three resets must overlap, each asserted before
any is released, because a domain that was never reset can hold an
arbitrary request. No order is required within that overlap, and each
reset can be asserted alone afterwards. Each pulse must last at least 160 ns
(22 clk_bb periods at 137.5 MHz and 25 at 156.25 MHz), alone or together
with the others, and a release must come at least 1 ns before a rising
edge of its clock to be taken at that edge. The logic of a domain leaves
reset at the second rising edge after the release, and a transfer is
accepted from the third edge on. In functional mode a reset path is
bounded from the pin to the shortest period of the three clocks, which is
clk_link's (7.2705 ns at 137.5 MHz and 6.398 ns at 156.25 MHz), and in
shift to the 20 ns scan period, with no hold check.

6 Test
======

In functional mode scan_en and test_mode must be 0. In shift both are 1,
so every scan flop takes its scan input, all regional clock gates are
open, the reset synchronizers are bypassed and the SRAMs are held
disabled. Both pins are static within a mode and have no arc in the
timing models. Table 4 gives the eight scan chains of the final
netlist as scan insertion stitches them (4,225 scan flops, 64 of them
spare flops).

Table 4. Scan chains

===== ================ ========== ======
Chain Ports            Clock      Flops
===== ================ ========== ======
0     scan_in[0] to    clk_bb     668
      scan_out[0]
1     scan_in[1] to    clk_bb     668
      scan_out[1]
2     scan_in[2] to    clk_bb     668
      scan_out[2]
3     scan_in[3] to    clk_bb     668
      scan_out[3]
4     scan_in[4] to    clk_bb     668
      scan_out[4]
5     scan_in[5] to    clk_bb     669
      scan_out[5]
6     scan_in[6] to    clk_link   121
      scan_out[6]
7     scan_in[7] to    clk_ring   95
      scan_out[7]
===== ================ ========== ======

No chain crosses a domain, so there is no lockup latch, and none inverts.
The tester drives and samples every data pin on the scan clock, with 8 ns
of the 20 ns period outside the block each way.

7 Speed Grades
==============

The two grades are one layout and differ only in the clock periods of
functional mode (specification, Section 15). Every crossing is bounded to
the shorter period of its two clocks, and every reset pin to the shortest
of the three (Section 5), so these bounds follow the grade. Table 5 gives
the periods and bounds of the functional and shift constraints at each
grade.

Table 5. Periods and bounds (ns)

================================= ========= ==========
Clock or path                     137.5 MHz 156.25 MHz
================================= ========= ==========
clk_bb                            7.2727    6.4
clk_link, 300 ppm fast            7.2705    6.398
clk_ring                          40.0      40.0
clk_link and clk_bb crossings     7.2705    6.398
clk_ring and clk_bb crossings     7.2727    6.4
Reset pins, func                  7.2705    6.398
scan_clk, shift                   20.0      20.0
Reset pins, shift                 20.0      20.0
================================= ========= ==========

Table 6 gives the figures of run R40 that change with the grade. The worst
setup path at the slow corner is the same at both grades, the read of an
elastic buffer (``u_eb1.u_ram.u_macro/B_DOUT[16]`` to
``u_eb1.rd_word[16]``), and the worst func setup slack at each corner is
0.873 ns lower at 156.25 MHz, the difference of the periods, because
uncertainty and derates are absolute. Power is taken at the typical corner
over the same workload run at each grade's clocks, and the static drop
with the chip grid of Section 4. Enable slack is the setup slack at each
regional gate's enable pin at the slow corner, and reset slack the worst
of the three reset pins under the func bound of Table 5.

Table 6. Figures that depend on the grade (run R40)

================================= ============= =============
Figure                            137.5 MHz     156.25 MHz
================================= ============= =============
Setup slack, func, slow (ns)      +1.242        +0.369
Setup slack, func, typical (ns)   +2.917        +2.044
Setup slack, func, fast (ns)      +3.332        +2.459
Pulse width slack, func (ns)      +2.963        +2.527
Power, typical (mW)               60.25         72.33
Clock power, typical (mW)         9.98          11.38
Static drop, VDD and VSS (%)      0.071, 0.080  0.084, 0.092
Enable slack, chan_i (ns)         +4.810        +3.937
Enable slack, chan_q (ns)         +4.903        +4.031
Enable slack, coef_a (ns)         +4.887        +4.014
Enable slack, coef_b (ns)         +4.672        +3.800
Enable slack, loop (ns)           +5.279        +4.406
Reset slack, func, slow (ns)      +5.379        +4.506
================================= ============= =============

The clock trees, the netlist and the wires are the same at both grades,
so nothing that depends only on them moves. Hold checks compare edges of
one clock, and the crossings carry none, so hold does not depend on the
period either. Skew is the latest late arrival of a tree less its
earliest early one, at the slow corner with the derates. Table 7 gives
what the chip sees alike at both grades.

Table 7. Alike at both grades (run R40)

======================================== ========================================
Item                                     Both grades
======================================== ========================================
Outline, pins, supply pins               Tables 1 and 3
Port budgets, func                       2.9 ns link inputs, 3.3 ns DAC outputs,
                                         20 ns ring ports
Port budgets, shift                      8 ns each way
Uncertainty and derates                  0.22 ns setup, 0.05 ns hold, 5%
clk_bb insertion, slow extraction, OCV   2.080 to 2.622 ns (window 2.0 to 2.7 ns)
clk_link insertion, slow extraction, OCV 2.076 to 2.525 ns (at most 2.7 ns)
Skew, slow, OCV                          clk_bb 0.542 ns, clk_link 0.449 ns,
                                         clk_ring 0.248 ns, scan_clk 0.546 ns
                                         (at most 0.6 ns)
Clock transition, tree pins              0.199 ns slow, 0.132 ns fast (at most
                                         0.20 ns)
Hold slack, fast                         +0.076 ns func, +0.068 ns shift
Setup slack, shift, slow                 +9.755 ns
Gated share of clk_bb flops              89.9%, 3,604 of 4,009 (at least 85%)
Netlists, LEF, GDS, parasitics           one set for both grades (Table 8)
======================================== ========================================

The constraints, the timing models and the per-region table come once
for each grade (Section 8). The constraints carry the periods and bounds
of Table 5, and the region table the enable slack at the grade's period.
The models hold no period, so those of the two grades are the same
(Section 8.1), and a chip times them with its grade's constraints.

8 Views
=======

``make handoff`` builds every view into one folder (``build/handoff``, or
``HANDOFF_DIR``) from the flow's final database, rebuilding the layout
and the GDS first where their inputs changed. The layout, netlists and
parasitics come once and serve both grades. The constraints, timing
models and region table come once for each grade, named by its sign-off
configuration (GRADE below): ``dimity_asrc`` for 137.5 MHz and
``dimity_asrc_156m`` for 156.25 MHz, so that the slow functional model
of the faster grade is ``dimity_asrc_156m_func_slow.lib``. Table 8 lists
the views.

Table 8. Hand-off views

============================== ================================================ ================
File                           Contents                                         Corner, mode
============================== ================================================ ================
dimity_asrc.gds                merged layout that sign-off checks
dimity_asrc.lef                abstract: die, pins, TopMetal1 supply pins,
                               blockages on Metal1 to Metal5
dimity_asrc.v                  scan-inserted netlist for simulation, without
                               fill, decap and antenna cells
dimity_asrc_pwr.v              netlist with supplies and every physical cell,
                               for LVS
dimity_asrc_CORNER.spef        parasitics                                       slow, typ, fast
pin_table.rst                  Tables 1 and 3
GRADE_MODE.sdc                 constraints of one grade, self-contained         func, shift
GRADE_MODE_CORNER.lib          timing model of one grade, one session a corner  func, shift at
                                                                                slow, typ, fast
GRADE_clock_regions.rst        per-region clk_bb table: insertion, skew and     slow, func
                               enable slack at the grade's clk_bb period
============================== ================================================ ================

The abstract blocks Metal1 to Metal5 over the whole die and leaves
TopMetal1 open between the supply pins, which are the only TopMetal1
shapes of the block.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells and -55 C for the memories). The cells'
Liberty at all three is the flow platform's, which sign-off also times,
and the memories' is the kit's.

8.1 Timing models
-----------------

Each model is written in a session with only its own corner loaded, from
the hand-off constraints without their driving cells. It holds the setup
and hold checks of every input, the clock-to-output arcs of every output,
the minimum and maximum clock tree path of each clock pin, the minimum
period and pulse width, and the pin loads. The delay arcs are nominal,
and the check arcs already hold the block's own 5% derates inside, so a
chip run must apply 5% late and early derates to cell delays, as the
block's constraints do, and none to checks. In shift the one scan clock is
split into one clock a pin for the model, because the model would relate
every arc of a clock to its first pin, with the worst check of all three
trees. scan_en and test_mode carry no arcs, since the case analysis holds
them.

The reset pins are bounded as in Section 5, by a maximum delay from the
pin that ignores clock latency, and have no hold check. The router writes
their check arcs with the clock insertion delay inside, which would give
a reset path about 2.4 ns more time at slow (1.1 ns at fast) than the
bound allows. Each model session therefore times the block's reset paths
under the bound of its own grade and mode and sets every reset arc to the
value that leaves exactly that slack, for each clock pin and edge that
the model relates. Every row of such an arc takes the value of an ideal
clock edge, because the bound does not depend on the clock, and no reset
pin keeps a hold or removal arc. A reset arc thus holds the block's own
path and not the bound, and a model holds no clock period, so the two
grades' models of one mode and corner are the same apart from their
library names (the fast functional pair differs in one table row by
0.01 ps). The grade enters where the chip applies its bound, and each
functional reset slack is 0.8725 ns lower at 156.25 MHz, the difference
of the bounds.

A chip that times a reset pin through the model of its grade with that
grade's bound (Table 5), the clock edge ideal at the block's clock pin as
for every check of the model, reads the block's own slack less the delay
of its own reset net. Table 9 gives that slack in the hand-off made from
run R40, with the functional rows at each grade and the shift rows once.
The models give it to within 0.9 ps. Sign-off's own timing reads these
slacks up to 0.10 ns lower at slow (Table 6). Every reset keeps over
4.5 ns of slack under its bound.

Table 9. Reset slack under the bound of each grade (ns)

========== ===== ========== ====== ====== ====== ======
Pin        Mode  Grade      Bound  Slow   Typ    Fast
========== ===== ========== ====== ====== ====== ======
rst_bb_n   func  137.5 MHz  7.2705 5.477  6.163  6.535
rst_link_n func  137.5 MHz  7.2705 6.764  6.963  7.070
rst_ring_n func  137.5 MHz  7.2705 5.898  6.426  6.714
rst_bb_n   func  156.25 MHz 6.398  4.604  5.290  5.662
rst_link_n func  156.25 MHz 6.398  5.891  6.090  6.198
rst_ring_n func  156.25 MHz 6.398  5.026  5.553  5.841
rst_bb_n   shift both       20.0   15.173 17.011 18.048
rst_link_n shift both       20.0   17.237 18.319 18.907
rst_ring_n shift both       20.0   17.770 18.610 19.096
========== ===== ========== ====== ====== ====== ======

8.2 Parasitics
--------------

The parasitics come from OpenROAD's extractor with the flow platform's
rules (``rcx_patterns.rules``), the extraction that sign-off runs, on the
final DEF. The platform gives one set of rules, so the typical file is
that extraction as it stands, and the slow and fast files scale every
ground and coupling capacitance by 1.12 and 0.88, with resistance nominal
at all three. The slow and fast parasitics are therefore estimates, not
separate extractions. The kit also ships minimum, nominal and maximum
rules (``libs.tech/librelane/openrcx/ihp-sg13g2.*.magic.rules``), whose
coupling and fringe values at minimum Metal2 spacing differ from the
platform's by factors of about four. They were not used, because neither
the flow nor sign-off times with them.

8.3 Constraints
---------------

The hand-off constraints are those of sign-off with three changes: the
clocks are propagated, the sign-off procedures that find the reference
registers are not sourced, and each port budget names its reference
register (Table 2) by ``-reference_pin``. The registers are chosen as the
flow chooses them after the clock tree, with the slow and fast corners
loaded together and the routed parasitics. Clocks, case analysis, port
budgets, crossings and every exception keep their reasons as comments.
The files time the block alone with the netlist and parasitics. At the
chip, the port budgets stand for the chip's own paths and give way to
them.

Sign-off reads one functional source for both grades, in which the grade
chooses the periods and every crossing and reset bound is derived from
them (specification, Section 15.1). Each grade's functional file names
only its own grade's three periods, in a section of its own at the top,
and gives every period and bound as a number, so that any timer reads
the file alone. The two functional files therefore differ only in the
periods and the bounds of Table 5. The shift files of the two grades
are the same constraints, with the 20 ns scan period and the reset bound
set to it. Table 10 gives the file of each grade and mode.

Table 10. Hand-off constraints

========================== ========== ===== ========== ========== =============
File                       Grade      Mode  clk_bb     clk_link   Reset bound
========================== ========== ===== ========== ========== =============
dimity_asrc_func.sdc       137.5 MHz  func  7.2727 ns  7.2705 ns  7.2705 ns
dimity_asrc_156m_func.sdc  156.25 MHz func  6.4 ns     6.398 ns   6.398 ns
dimity_asrc_shift.sdc      137.5 MHz  shift 20 ns      20 ns      20 ns
dimity_asrc_156m_shift.sdc 156.25 MHz shift 20 ns      20 ns      20 ns
========================== ========== ===== ========== ========== =============

9 Checks of the Views
=====================

``make check-handoff`` runs a short script on each view, and on each
grade's constraints, models and region table, and ``make
check-handoff-fails`` shows each of them failing on a planted fault.
Table 11 gives the checks, their tolerances, the result on the views of
the layout of run R39 against run R40 at both grades and the failing
case.

Table 11. Checks of the views

========== ======================================== ================ ==========================================
View       Check                                    Result (R40)     Failing case
========== ======================================== ================ ==========================================
LEF        every RTL port bit has a pin on its      110 bits pass    a pin moved to another edge, a pin on
           edge and layer (Table 1 of the                            Metal4, a pin dropped, VSS and a blockage
           interface specification), DAC order,                      on TopMetal2
           VDD and VSS on TopMetal1 only,
           blockages on Metal1 to Metal5, no
           TopMetal2, size of the die
Netlists   no physical cell for simulation, the     40,052 cells and the LVS netlist given
           same cells and ports in both, every      88,156 physical  for simulation
           cell supplied for LVS, every flop a
           scan flop
SPEF       every loaded net annotated at each       0 loaded nets    200 nets dropped, slow and fast swapped
           corner, slow and fast at 1.12 and 0.88   missing
           of typical capacitance (0.5%)
SDC        read alone with the netlist and SPEF,    internal 0.0 ps, constraints as before the clock tree,
           gives the slack of each kind at each     ports up to      the source constraints, which read a
           mode and corner that the grade's own     2.9 ps, both     file of the machine, a copy without its
           sign-off run gives, 1 ps between         grades           comments, and the faster grade's
           registers and 20 ps on port paths; no                     constraints against the block's sign-off
           file read, a reason at every exception
Liberty    required time of every input, arrival    up to 5.6 ps,    model written from the constraints as
           of every output and slack of every       reset pins up to before the clock tree, the reset arcs as
           reset pin under its grade's bound,       0.9 ps, both     the router writes them, and a hold arc
           model against block, 10 ps, each grade,  grades           on rst_link_n
           mode and corner, with no hold arc on a
           reset pin
Regions    each grade's per-region table as the     both match       one enable slack changed, and the faster
           end of its copy in runs/                                  grade's table against the block's
           (clock_regions.rst and
           clock_regions_156m.rst)
Notes      Tables 1 and 3 as the final DEF gives    holds            a copy of these notes with a DAC pin
           them                                                      moved
LEF pins   size and every pin's shapes equal to     112 pins equal   the faulty abstract of the LEF row
           release 1.2's abstract, as listed in
           tests/cases/release12_lef_pins.txt
========== ======================================== ================ ==========================================

Port paths in the constraints check may differ from sign-off because
sign-off picks its reference register with one corner loaded, and the
hand-off constraints hold the register that the flow picks with two. The
Liberty check judges each reset pin by its slack under its grade's bound
(Table 5), and a hold or removal arc on a reset pin fails it even where
the constraints leave that arc untimed.

10 Spare Cells
==============

The base layers hold 32 groups of spare cells for metal-only fixes, as
Section 12 of the specification describes them. Each group has ten gates
(sg13g2_inv_1, inv_4, buf_1, buf_4, nand2_1, nor2_1, xor2_1, mux2_1,
a21oi_1 and o21ai_1), two sg13g2_sdfrbpq_1 flops and three sg13g2_tielo
cells that hold the inputs low, and all its cells are named
spare_gNN_KIND. The gate outputs are open. The flops are clocked and
reset like the registers around them and sit on the scan chains, so each
clk_bb chain holds about nine spare flops, and chains 6 and 7 four each.

Table 12 gives the groups as ``make check-spares`` writes them from the
final layout of run R39. The groups keep the places of the frozen
lattice (specification, Section 12.2), and the regions and flop clocks
around them follow each new placement.
Region is the clock region of the 16 registers nearest to a group (free
stands for the ungated clk_bb registers). Flop clock gives the clocks of
the group's two flops: the output of a regional gate, the ungated clk_bb
(free), clk_link or clk_ring.

Table 12. Spare groups

========= ====== ====== ======== ============================== =========================
Group     X (um) Y (um) Region   Flop clock                     Mix
========= ====== ====== ======== ============================== =========================
spare_g01 34.6   71.8   coef_a   clk_bb (coef_a), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g02 145.4  223.0  coef_a   clk_bb (coef_a), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g03 145.4  438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g04 422.9  223.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g05 422.9  438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g06 700.3  223.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g07 700.3  438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g08 835.7  601.0  clk_link clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g09 977.8  223.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g10 977.8  438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g11 1068.5 601.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g12 1255.2 223.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g13 1255.2 438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g14 1532.6 223.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g15 1532.6 438.5  loop     clk_bb (free), clk_bb (loop)   10 gates, 2 flops, 3 ties
spare_g16 1746.7 601.0  loop     clk_bb (free), clk_bb (loop)   10 gates, 2 flops, 3 ties
spare_g17 1810.6 223.0  free     clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g18 1810.6 438.5  loop     clk_bb (free), clk_bb (loop)   10 gates, 2 flops, 3 ties
spare_g19 1997.3 601.0  clk_link clk_link                       10 gates, 2 flops, 3 ties
spare_g20 2088.0 223.0  chan_q   clk_ring                       10 gates, 2 flops, 3 ties
spare_g21 2088.0 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g22 2247.8 601.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g23 2365.4 223.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g24 2365.4 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g25 2498.4 601.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g26 2642.9 223.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g27 2642.9 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g28 2920.3 223.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g29 2920.3 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g30 3197.8 223.0  coef_b   clk_bb (coef_b), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g31 3197.8 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g32 3308.6 71.8   coef_b   clk_bb (coef_b), clk_bb (free) 10 gates, 2 flops, 3 ties
========= ====== ====== ======== ============================== =========================

Release 3.1 uses none of them, so every group is whole. Every register
lies within 200 um of a whole group, the farthest
(u_chan_q.tap_coef[6][1]) at 174.5 um (run R40).

Every metal-only change on this layout is judged at both grades, because
a rerouted net that passes at 7.2727 ns can still miss at 6.4 ns. The
spare trial and each later change run two sign-off configurations, one
for each grade, each with its own limits, design description, frozen
layout and recorded row, followed by the layout checks at that grade.

11 Six-Tap Part
===============

The six-tap part, ``dimity_asrc_t6``, is a hard block of its own, built
from the same RTL with six taps per phase and its own layout, for the same
strip between the link layer and the DAC core. It is sold at 137.5 MHz
alone. Its ports, port names, edges, pin order, registers (but ID and the
coefficient tap field), clocks, modes, resets, supply straps, layers and
every behaviour at the ports are those of the eight-tap block, and every
section above holds for it with the figures of this section. A loader
must read ID (0xA5C6 on this part) before it loads coefficients
(interface specification, Section 3.1). Its coefficient banks are two
RM_IHPSG13_1P_256x48_c2_bm_bist each, timed with the kit's Liberty as
the 256x64 is at eight taps, and hold a 96-bit word per phase, a tap's
macro at tap / 3 and its slot at tap mod 3 (specification, Section 18).

The die is 3,066.24 um by 627.48 um (1,924,004 um2, within the part's
die-area goal of 1,924,100 um2). Table 13 lists its pins, made by
``flow/pin_table.py`` from its final DEF, and Table 14 its supply straps.
``make PART=t6 handoff`` writes both to ``pin_table.rst`` in its
hand-off folder, and ``make PART=t6 check-handoff`` fails when this
document no longer holds them. The DAC pins take the 10.08 um pitch of
the other pins, because the part's shorter coefficient row leaves 303 um
free at each end of the south edge.

Table 13. Signal pins of the six-tap part

===== ========================== ====== ====== ==== ================== ==========
Edge  Pins, in order             Dir    Layer  Axis Centre (um)        Pitch (um)
===== ========================== ====== ====== ==== ================== ==========
west  rst_bb_n                   input  Metal3 y    294.42
west  clk_bb                     input  Metal3 y    304.50
north link_lane0_data[0] to [15] input  Metal2 x    729.60 to 880.80   10.08
north rst_link_n                 input  Metal2 x    1518.24
north clk_link                   input  Metal2 x    1528.32
north link_valid                 input  Metal2 x    1538.40
north link_marker                input  Metal2 x    1548.48
north link_lane1_data[0] to [15] input  Metal2 x    2185.44 to 2336.64 10.08
east  scan_in[0] to [7]          input  Metal3 y    53.76 to 124.32    10.08
east  scan_out[0] to [7]         output Metal3 y    134.40 to 204.96   10.08
east  scan_en                    input  Metal3 y    215.04
east  test_mode                  input  Metal3 y    225.12
east  rst_ring_n                 input  Metal3 y    235.20
east  clk_ring                   input  Metal3 y    245.28
east  ring_in_valid              input  Metal3 y    255.36
east  ring_in_data[0] to [7]     input  Metal3 y    265.44 to 336.00   10.08
east  ring_out_valid             output Metal3 y    346.08
east  ring_out_data[0] to [7]    output Metal3 y    356.16 to 426.72   10.08
south dac_i_valid                output Metal2 x    16.80
south dac_i_data[15] to [0]      output Metal2 x    26.88 to 178.08    10.08
south dac_q_valid                output Metal2 x    2888.16
south dac_q_data[15] to [0]      output Metal2 x    2898.24 to 3049.44 10.08
===== ========================== ====== ====== ==== ================== ==========

Table 14. Supply straps of the six-tap part

=== ========= ====== ========== ================ ==========
Net Layer     Straps Width (um) Centre x (um)    Pitch (um)
=== ========= ====== ========== ================ ==========
VDD TopMetal1 60     2.20       44.52 to 3018.12 50.40
VSS TopMetal1 61     2.20       19.32 to 3043.32 50.40
=== ========= ====== ========== ================ ==========

Table 15 gives the clock arrivals that the part's hand-off constraints
name, at the slow and fast corners, and the earliest and latest arrival
at slow with OCV on that corner's own extraction.

Table 15. Clock arrival at the registers of the six-tap part (ns)

======== ================================================= ===== ===== ===========
Clock    Reference register                                Slow  Fast  Slow, OCV
======== ================================================= ===== ===== ===========
clk_bb   ``u_chan_i.coef_transit[72]$_DFF_P_/CLK``         2.439 1.066 2.081-2.621
clk_link ``u_eb0.write_data[3]$_DFFE_PP_/CLK``             2.468 1.031 2.146-2.609
clk_ring ``u_ring.answer_status[1]$_DFFE_PP_/CLK``         2.333 0.991 2.213-2.453
======== ================================================= ===== ===== ===========

The views are those of Section 8 under the name dimity_asrc_t6, in
``build/handoff_t6``, with one grade, named by its configuration
``dimity_asrc_t6`` (so the slow functional model is
``dimity_asrc_t6_func_slow.lib``). Its per-region table is
runs/clock_regions_t6.rst. The checks of Section 9 run on them with
``make PART=t6 check-handoff`` and ``make PART=t6 check-handoff-fails``,
but for the comparison of the abstract with release 1.2's, which holds
for the eight-tap block alone. The part has 29 spare groups
(specification, Section 18.6).

Table 16 gives the part's figures of run R40 that Tables 6 and 7 give
for the eight-tap block, on the same terms.

Table 16. Figures of the six-tap part (run R40)

================================ =================================
Figure                           137.5 MHz
================================ =================================
Setup slack, func, slow (ns)     +1.152
Setup slack, func, typical (ns)  +2.847
Setup slack, func, fast (ns)     +3.345
Setup slack, shift, slow (ns)    +9.556
Hold slack, fast (ns)            +0.078 func, +0.074 shift
Pulse width slack, func (ns)     +2.908
Power, typical (mW)              52.48
Clock power, typical (mW)        8.00
Static drop, VDD and VSS (%)     0.141, 0.075
Enable slack, chan_i (ns)        +4.950
Enable slack, chan_q (ns)        +5.024
Enable slack, coef_a (ns)        +5.111
Enable slack, coef_b (ns)        +4.985
Enable slack, loop (ns)          +5.224
Reset slack, func, slow (ns)     +5.625
Skew, slow, OCV (ns)             clk_bb 0.541, clk_link 0.463,
                                 clk_ring 0.240, scan_clk 0.541
Clock transition, tree pins (ns) 0.169 slow, 0.099 fast
Gated share of clk_bb flops      88.1%, 2,958 of 3,358
Scan chains 0 to 7 (flops)       559, 560, 560, 559, 560, 560,
                                 123, 95 (3,576, 58 of them spare)
================================ =================================

12 Open Items
=============

- The slow and fast parasitics of the hand-off are the nominal
  extraction with every capacitance scaled by 1.12 and 0.88
  (Section 8.2), which is what sign-off does too. Every slow and fast
  figure of the views and of sign-off, the window of Table 7 included,
  is therefore an estimate in its wire part.
- The layout holds no metal fill, and sign-off's DRC does not run the
  kit's density rules. Fill and the density check are left to the chip.
- The decap cells (71,022 cells, 2.40 nF) hold the droop of the charge
  that the standard cells draw in one clk_bb cycle, 279 pC at 137.5 MHz
  and 299 pC at 156.25 MHz on the workload of run R40 at the typical
  corner. The charge balance of the specification (Section 9) gives
  estimated droops of 64 mV (5.4%) and 69 mV (5.7%). No dynamic drop
  analysis was run, and the chip's package and grid decoupling are
  assumed.
- The worst hold margin at both grades is +0.076 ns at the fast corner
  in func mode, into a data pin of the lock monitor's capture memory
  (u_lock.ram_din[28] to u_lock.u_capture.u_macro/A_DIN[28]), and
  +0.068 ns in shift mode, from the link's marker toggle into its clk_bb
  synchronizer (u_link_rx.marker_toggle to
  u_phase_det.u_sync_marker.sync_stage[0]). The shift path runs from the
  clk_link tree into the clk_bb tree, so a chip run that adds clock
  uncertainty at the block's pins, or skew between the scan clock at
  clk_link and at clk_bb, takes it from this margin. The six-tap part's
  worst shift path (Table 16) is of the same kind
  (u_link_rx.coarse_gray[0] to u_nco.u_sync_coarse0.sync_stage[0]).
- The earliest clk_bb pin, a coefficient memory's clock
  (u_coef.u_coef_a0.u_macro/A_CLK), lies 80 ps above the 2.0 ns floor of
  the insertion window at slow with OCV, and the latest, a channel
  register (u_chan_i.transit_index[5]), 78 ps below 2.7 ns, at both
  grades. The six-tap part keeps 81 and 79 ps. A chip that adds clock
  uncertainty at the clk_bb pin takes it from these margins. The ECO
  stage measures the window on the slow corner's extraction and moves
  pad buffers and trims the root where a margin is under 60 ps
  (specification, Section 6.2). On the eight-tap layout the extraction
  read 121 and 51 ps before that stage's moves, and the clock tree check
  found 80 and 78 ps on the final layout.
- The clock slew at the slow corner on the eight-tap block is 0.199 ns
  against the limit of 0.20 ns, on the slow corner's extraction. It is
  found at the first of the pad buffers in front of a clk_link memory
  (clk_macro_clk_link_8_buffer5835, before u_eb1.u_ram.u_macro/A_CLK),
  which its hang buffer beside the clk_link pin drives over more than
  1.3 mm of wire. The six-tap part leaves 31 ps (Table 16).
- A metal-only change can use only the spares of Section 10. Its spare
  flops come with their clock and reset, and a change that needs a flop
  on a clock that no nearby group offers needs the base layers again.
- Both grades catch 28 of their 30 mutants in sign-off, and 19 of 20 in
  control logic, and the six-tap part 27 of 30 and 19 of 20 (run R41). The survivors are
  registers without a reset whose stale value the next edge overwrites,
  and control mutant 94, the inverted log-done condition of the host
  access, which earlier runs proved equivalent.
- The assertions that hold the coefficient and buffer reads and the
  coef_a and coef_b gates to the edges that need them run in every bench
  run of both grades, but not in sign-off's gate-level and mutant runs.
  The power-event bench, which compares every output with release 2.0
  across channel switches, swaps, resets, scan loads and host reads,
  runs one seed at each grade (specification, Section 16.4).
- The power of Table 6 is that of the bench's workload, whose phase
  index stands still for a part of the power window that depends on the
  seed and the period. The coefficient banks are read 46.2 and 69.6
  times per 1,000 cycles at the two grades, and the power is claimed
  for this workload alone. Paired buffer writes (an estimated 2.6 mW a
  buffer) and a smaller clock tree (an estimated 1 mW) were not built
  (specification, Section 16.3).
- STATUS.lock_lost keeps a loss only until a STATUS read returns it. A
  ring reset that drops that read's response loses the record, as for
  reacquired (interface specification, Section 2.1).
