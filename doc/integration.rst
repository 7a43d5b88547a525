.. ====================================================================
.. integration.rst
.. Notes for placing the block in the chip
.. ====================================================================

===============================
Dimity-ASRC Integration Notes
===============================

Release 1.3

1 Block
=======

Dimity-ASRC is a hard block of 3,343.20 um by 680.40 um for the strip
between the link layer (north) and the DAC core (south). It is one flat
level with seven SRAMs inside. Signals use Metal1 to Metal5 and the supply
pins are TopMetal1 straps. TopMetal2 is left to the chip over the whole
block. The figures below are those of release 1.3, the routed block of
run R27 (a clean checkout of commit d5484eb), whose sign-off report is
``build/signoff_full/report.json`` of that build. Release 1.3 has new
base layers built from an RTL that carries release 1.2's change:
STATUS.locked reads the lock only while tracking, and STATUS bit 8 is the
sticky lock_lost (interface specification, Section 3). Its outline, pins,
pin order, supply straps, trunk and spare groups are those of releases
1.1 and 1.2, and its abstract's pins equal release 1.2's. Release 1.2
(commit 68977ab, run R20) was a metal-only change of release 1.1 (commit
368032a, run R16), which differs from release 1.0 (commit a12e1e8, run
R13) by the spare cells, clock trees with no idle buffer and the reset
arcs of the timing models (Section 7.1).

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
register whose arrival lies nearest the mean of its tree. Table 2 gives the
mean arrival at the registers, from the clock pin, and at the slow corner
the earliest and latest arrival at any register or memory clock pin with
the 5% derates. The reference registers and their arrivals are those that
the hand-off constraints name in their comments.

Table 2. Clock arrival at the registers (ns)

======== ================================================= ===== ===== ===========
Clock    Reference register                                Slow  Fast  Slow, OCV
======== ================================================= ===== ===== ===========
clk_bb   ``u_chan_q.product_low[5][11]$_DFF_P_/CLK``       2.423 1.045 2.093-2.608
clk_link ``u_link_rx.holdoff[2]$_DFFE_PN0P_/CLK``          2.418 1.023 2.116-2.551
clk_ring ``u_ring.answer_rdata[7]$_DFFE_PP_/CLK``          2.443 1.047 2.287-2.569
======== ================================================= ===== ===== ===========

The registers at the clk_bb pins, DAC outputs among them, sit within 78 ps
of their own mean (2.509 ns at slow, 1.600 ns at typical, 1.094 ns at
fast), and those at the clk_link pins within 35 ps.

3.2 DAC core tree
-----------------

The DAC output budget leaves 3.3 ns outside the block, counted from the
clk_bb edge at the reference register. The DAC core's capture registers must therefore
see clk_bb at the same insertion as the block's registers, measured from a
common branch point at the block's clk_bb pin: 2.42 ns at slow and 1.05 ns
at fast nominal, and inside the window of 2.0 to 2.7 ns at slow with OCV
that the block itself keeps. A DAC tree that arrives earlier by some amount
takes it from the 3.3 ns, and one that arrives later takes it from the hold
margin of the DAC interface. The two clock pins must be fed from the same
jitter-cleaned branch, so that no skew between chip branches enters this
budget.

The link budget of 2.9 ns counts the same way from the clk_link reference
register, so the link layer's launch registers must see clk_link at the
same insertion as the block's registers (2.42 ns at slow) from a common
point of the PHY clock.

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
the south edge. With these feeds the sign-off drop at 77.9 mW (typical
corner, workload run) was 0.064% on VDD and 0.059% on VSS. A chip grid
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
reset can be asserted alone afterwards. Each pulse must last at least 160 ns,
alone or together with the others, and a release must come at least 1 ns
before a rising edge of its clock to be taken at that edge. The logic of a
domain leaves reset at the second rising edge after the release, and a
transfer is accepted from the third edge on. In functional mode a reset
path is bounded to 7.2705 ns from the pin, and 20 ns in shift, with no
hold check.

6 Test
======

In functional mode scan_en and test_mode must be 0. In shift both are 1,
so every scan flop takes its scan input, all regional clock gates are
open, the reset synchronizers are bypassed and the SRAMs are held
disabled. Both pins are static within a mode and have no arc in the
timing models. Table 4 gives the eight scan chains of the hand-off
netlist, as the scan shift check traces them (4,217 scan flops, 64 of
them spare flops).

Table 4. Scan chains

===== ================ ========== ======
Chain Ports            Clock      Flops
===== ================ ========== ======
0     scan_in[0] to    clk_bb     666
      scan_out[0]
1     scan_in[1] to    clk_bb     667
      scan_out[1]
2     scan_in[2] to    clk_bb     666
      scan_out[2]
3     scan_in[3] to    clk_bb     668
      scan_out[3]
4     scan_in[4] to    clk_bb     665
      scan_out[4]
5     scan_in[5] to    clk_bb     667
      scan_out[5]
6     scan_in[6] to    clk_link   123
      scan_out[6]
7     scan_in[7] to    clk_ring   95
      scan_out[7]
===== ================ ========== ======

No chain crosses a domain, so there is no lockup latch, and none inverts.
The tester drives and samples every data pin on the scan clock, with 8 ns
of the 20 ns period outside the block each way.

7 Views
=======

``make handoff`` builds every view into one folder (``build/handoff``, or
``HANDOFF_DIR``) from the flow's final database, rebuilding the layout
and the GDS first where their inputs changed. Table 5 lists the views.

Table 5. Hand-off views

============================== ================================================ ================
File                           Contents                                         Corner, mode
============================== ================================================ ================
dimity_asrc.gds                merged layout that sign-off checks
dimity_asrc.lef                abstract: die, pins, TopMetal1 supply pins,
                               blockages on Metal1 to Metal5
dimity_asrc_MODE_CORNER.lib    timing model, one session a corner               func, shift at
                                                                                slow, typ, fast
dimity_asrc.v                  scan-inserted netlist for simulation, without
                               fill, decap and antenna cells
dimity_asrc_pwr.v              netlist with supplies and every physical cell,
                               for LVS
dimity_asrc_CORNER.spef        parasitics                                       slow, typ, fast
dimity_asrc_MODE.sdc           constraints, self-contained                      func, shift
pin_table.rst                  Tables 1 and 3
clock_regions.rst              per-region clk_bb table: insertion, skew and      slow, func
                               enable slack at each regional gate
============================== ================================================ ================

The abstract blocks Metal1 to Metal5 over the whole die and leaves
TopMetal1 open between the supply pins, which are the only TopMetal1
shapes of the block.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells and -55 C for the memories). The cells'
Liberty at all three is the flow platform's, which sign-off also times,
and the memories' is the kit's.

7.1 Timing models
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
a reset path 2.3 to 2.4 ns more time at slow (1.0 ns at fast) than the
bound allows. Each model session therefore times the block's reset paths
under the bound and sets every reset arc to the value that leaves exactly
that slack, for each clock pin and edge that the model relates. Every row
of such an arc takes the value of an ideal clock edge, because the bound
does not depend on the clock, and no reset pin keeps a hold or removal
arc. A chip that times a reset pin through the model with the bound of
Section 5, the clock edge ideal at the block's clock pin as for every
check of the model, reads the block's own slack less the delay of its own
reset net. Table 6 gives that slack in the hand-off of release 1.3 (run
R27). The models give it to within 2.0 ps. The new layout takes rst_link_n
1.7 ns longer at slow than release 1.2 did, to its synchronizers in the
other two domains, and every reset keeps over 5 ns of slack under its
bound.

Table 6. Reset slack under the bound of Section 5 (ns)

========== ===== ====== ====== ====== ======
Pin        Mode  Bound  Slow   Typ    Fast
========== ===== ====== ====== ====== ======
rst_bb_n   func  7.2705 6.340  6.684  6.866
rst_link_n func  7.2705 5.263  6.041  6.464
rst_ring_n func  7.2705 6.795  6.980  7.077
rst_bb_n   shift 20.0   14.846 16.836 17.937
rst_link_n shift 20.0   15.970 17.528 18.391
rst_ring_n shift 20.0   17.488 18.465 19.001
========== ===== ====== ====== ====== ======

7.2 Parasitics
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

7.3 Constraints
---------------

The hand-off constraints are those of sign-off with three changes: the
clocks are propagated, the sign-off procedures that find the reference
registers are not sourced, and each port budget names its reference
register (Table 2) by ``-reference_pin``. The registers are chosen as the flow chooses them
after the clock tree, with the slow and fast corners loaded together and
the routed parasitics. Clocks, case analysis, port budgets, crossings and
every exception keep their reasons as comments. The files time the block
alone with the netlist and parasitics. At the chip, the port budgets
stand for the chip's own paths and give way to them.

8 Checks of the Views
=====================

``make check-handoff`` runs a short script on each view, and
``make check-handoff-fails`` shows each of them failing on a planted
fault. Table 7 gives the checks, their tolerances, the result on the views
of run R27 and the failing case.

Table 7. Checks of the views

========== ======================================== ================ ==========================================
View       Check                                    Result (R27)     Failing case
========== ======================================== ================ ==========================================
LEF        every RTL port bit has a pin on its      110 bits pass    a pin moved to another edge, a pin on
           edge and layer (Table 1 of the                            Metal4, a pin dropped, VSS and a blockage
           interface specification), DAC order,                      on TopMetal2
           VDD and VSS on TopMetal1 only,
           blockages on Metal1 to Metal5, no
           TopMetal2, size of the die
Netlists   no physical cell for simulation, the     38,874 cells and the LVS netlist given
           same cells and ports in both, every      88,426 physical  for simulation
           cell supplied for LVS, every flop a
           scan flop
SPEF       every loaded net annotated at each       0 loaded nets    200 nets dropped, slow and fast swapped
           corner, slow and fast at 1.12 and 0.88   missing
           of typical capacitance (0.5%)
SDC        read alone with the netlist and SPEF,    internal 0.0 ps, constraints as before the clock tree,
           gives sign-off's slack of each kind at   ports up to      the source constraints, which read a
           each mode and corner, 1 ps between       7.8 ps           file of the machine, and a copy without
           registers and 20 ps on port paths; no                     its comments
           file read, a reason at every exception
Liberty    required time of every input, arrival    up to 6.4 ps,    model written from the constraints as
           of every output and slack of every       reset pins up to before the clock tree, the reset arcs as
           reset pin under its bound, model         2.0 ps           the router writes them, and a hold arc
           against block, 10 ps, each mode and                       on rst_link_n
           corner, with no hold arc on a reset pin
Notes      Tables 1 and 3 as the final DEF gives    holds            a copy of these notes with a DAC pin
           them                                                      moved
LEF pins   size and every pin's shapes equal to     112 pins equal   the faulty abstract of the LEF row
           release 1.2's abstract, as listed in
           tests/cases/release12_lef_pins.txt
========== ======================================== ================ ==========================================

Port paths in the constraints check may differ from sign-off because
sign-off picks its reference register with one corner loaded, and the
hand-off constraints hold the register that the flow picks with two. The
Liberty check judges each reset pin by its slack under the bound of
Section 5, and a hold or removal arc on a reset pin fails it even where
the constraints leave that arc untimed. The models of release 1.0 (run
R13), written before the reset arcs were set, fail it by 0.97 to 2.37 ns
at the reset pins.

9 Spare Cells
=============

The base layers hold 32 groups of spare cells for metal-only fixes, as
Section 12 of the specification describes them. Each group has ten gates
(sg13g2_inv_1, inv_4, buf_1, buf_4, nand2_1, nor2_1, xor2_1, mux2_1,
a21oi_1 and o21ai_1), two sg13g2_sdfrbpq_1 flops and three sg13g2_tielo
cells that hold the inputs low, and all its cells are named
spare_gNN_KIND. The gate outputs are open. The flops are clocked and
reset like the registers around them and sit on the scan chains, so each
clk_bb chain holds about ten more flops than in release 1.0, and chains 6
and 7 two more each.

Table 8 gives the groups as ``make check-spares`` writes them from the
final layout of release 1.3. Region is
the clock region of the 16
registers nearest to a group (free stands for the ungated clk_bb
registers). Flop clock gives the clocks of the group's two flops: the
output of a regional gate, the ungated clk_bb (free), clk_link or
clk_ring.

Table 8. Spare groups

========= ====== ====== ======== ============================== =========================
Group     X (um) Y (um) Region   Flop clock                     Mix
========= ====== ====== ======== ============================== =========================
spare_g01 34.6   71.8   coef_a   clk_bb (coef_a), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g02 145.4  223.0  coef_a   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g03 145.4  438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g04 422.9  223.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g05 422.9  438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g06 700.3  223.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g07 700.3  438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g08 835.7  601.0  clk_link clk_link                       10 gates, 2 flops, 3 ties
spare_g09 977.8  223.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g10 977.8  438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g11 1068.5 601.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g12 1255.2 223.0  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g13 1255.2 438.5  chan_i   clk_bb (chan_i), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g14 1532.6 223.0  free     clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g15 1532.6 438.5  free     clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g16 1746.7 601.0  loop     clk_bb (free), clk_bb (loop)   10 gates, 2 flops, 3 ties
spare_g17 1810.6 223.0  clk_ring clk_ring                       10 gates, 2 flops, 3 ties
spare_g18 1810.6 438.5  free     clk_bb (free), clk_bb (loop)   10 gates, 2 flops, 3 ties
spare_g19 1997.3 601.0  clk_link clk_link                       10 gates, 2 flops, 3 ties
spare_g20 2088.0 223.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g21 2088.0 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g22 2247.8 601.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g23 2365.4 223.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g24 2365.4 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g25 2498.4 601.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g26 2642.9 223.0  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g27 2642.9 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g28 2920.3 223.0  chan_q   clk_bb (coef_b), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g29 2920.3 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g30 3197.8 223.0  chan_q   clk_bb (coef_b), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g31 3197.8 438.5  chan_q   clk_bb (chan_q), clk_bb (free) 10 gates, 2 flops, 3 ties
spare_g32 3308.6 71.8   coef_b   clk_bb (coef_b), clk_bb (free) 10 gates, 2 flops, 3 ties
========= ====== ====== ======== ============================== =========================

Release 1.3 uses none of them, so every group is whole. Release 1.2 used
nine cells of spare_g14 and spare_g15 of release 1.1's layout, whose
base layers release 1.3 replaces.

10 Open Items
=============

- The slow and fast parasitics are scaled from one extraction
  (Section 7.2), so every slow and fast figure of the views is an estimate
  in its wire part.
- The layout holds no metal fill, and sign-off's DRC does not run the
  kit's density rules. Fill and the density check are left to the chip.
- The decap cells (71,871 cells, 2.43 nF) hold the droop of one clk_bb
  cycle's charge to an estimated 68 mV (5.7%) by charge balance. No
  dynamic drop analysis was run, and the chip's package and grid
  decoupling are assumed.
- The worst hold margin is +0.057 ns at the fast corner in func mode,
  into the write data of an elastic buffer (u_eb1.u_ram.u_macro
  A_DIN[31]), and +0.094 ns in shift mode on a spare flop's scan input.
  A chip run that adds clock uncertainty at the block's pins takes it
  from this margin.
- The earliest clk_bb pin, the capture memory's clock, lies 93 ps above
  the 2.0 ns floor of the insertion window at slow with OCV, and the
  latest 92 ps below 2.7 ns. A chip that adds clock uncertainty at the
  clk_bb pin takes it from these margins.
- A metal-only change can use only the spares of Section 9. Its spare
  flops come with their clock and reset, and a change that needs a flop
  on a clock that no nearby group offers needs the base layers again.
- STATUS.lock_lost keeps a loss only until a STATUS read returns it. A
  ring reset that drops that read's response loses the record, as for
  reacquired (interface specification, Section 2.1).
