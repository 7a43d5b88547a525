.. ====================================================================
.. r12_eco_trial.rst
.. Timing ECO stage on the routed block, and a hold trial
.. ====================================================================

=====================================
R12 Timing ECO Stage and Hold Trial
=====================================

The flow gains an ``eco`` stage between detailed routing and the final
stage, so that the last violations of a routed block can be fixed by a
scripted round instead of a new run of the flow. flow/run_eco.tcl reads
the routed database, extracts it with the rules of the final stage and
times func and shift at the slow corner for setup and at the fast corner
for hold, against ECO_SETUP_MARGIN and ECO_HOLD_MARGIN. Both are 0 in
flow/config.mk, because the clock uncertainty and derates of the
constraints are already the guard band. It also counts slew,
capacitance and fanout violations. When nothing misses, the stage writes
the database as it was read and the final stage goes on from it.

Otherwise one round runs. The decap and fill cells come out, since they
take every gap of the rows and the repair would find no room. The
margins are repaired with an incremental global route open, func first
and then shift if it still misses. The new and
resized cells are then legalized with every other cell LOCKED, the wires
of each net whose pins changed or moved are destroyed, and the global
route is closed. Decap and fill go back into the gaps ahead of the
detailed router, as in the flow, and global_connect follows. The stage
then extracts and times again. It fails if an endpoint or limit still
misses, or if the router or the antenna check leaves a violation.

Shift is timed in scenes of its own (shift_slow, shift_fast) beside
func. In this timer a second SDC read as a mode drops the first, and
func could not be timed again afterwards. The shift constraints are
read after the parasitics, because their port delays follow the mean
clock arrival at the time they are read. The margins enter the stage's
content stamp however they are given, so that a margin from the
environment reruns only the ECO and final stages.

Routed block as built
=====================

``make final BUILD=build/eco_a THREADS=4`` rebuilt the block from the
RTL. The stage found nothing to fix::

    ECO: nothing to fix, routed database kept as it was; func setup +1.133 ns (0 short),
    func hold +0.079 ns (0 short), func limits 0, shift setup +9.207 ns (0 short),
    shift hold +0.107 ns (0 short), shift limits 0

The final stage was also run on the routed database directly, as the
flow did before the stage. The two final DEFs, netlists, SPEF files,
path reports and summaries are byte for byte the same. The summary holds
setup_wns_slow_ns 1.133, hold_wns_fast_ns 0.079, 38,150 cells and
587,060 um2 of cell area, the figures of R10.

Hold trial
==========

The same flow ran in build/eco_b with ECO_HOLD_MARGIN = 0.12 from the
environment, which left the stages up to detailed routing as in
build/eco_a. Table 1 gives the fast-corner endpoints under a few margins
on the routed block, by which 0.12 ns was chosen.

Table 1. Endpoints under the hold margin at the fast corner

====== ==== =====
Margin func shift
====== ==== =====
0.10   6    0
0.11   23   1
0.12   55   10
0.13   95   24
====== ==== =====

The stage ran one round::

    ECO: one round for func setup +1.133 ns (0 short), func hold +0.079 ns (55 short), ...
         shift hold +0.107 ns (10 short), shift limits 0
    ECO: 572 cells added, 19 resized, 0 removed
    ECO: 988 nets to route again
    Decap: 72617 cells, 2456.5 pF of 3000.0 pF aimed at
    ECO: 0 violations left by the router
    ECO: after the round func setup +1.133 ns (0 short), func hold +0.144 ns (0 short),
         func limits 0, shift setup +9.216 ns (0 short), shift hold +0.157 ns (0 short)

The func repair also lifted the ten shift endpoints, so the shift repair
found nothing left to do. The netlist gained 567 sg13g2_buf_1, eight
sg13g2_dlygate4sd3_1 and one sg13g2_dlygate4sd2_1, and lost two
sg13g2_buf_2, one sg13g2_buf_4 and one sg13g2_buf_8 to resizing. The
detailed router started from 149 violations and ended with none.
Sign-off judged the layout after ``make gds``::

    PASS  antenna      1 of 1 items passed, 24 s
    PASS  slack        39 of 39 items passed, 224 s
    PASS  routing      6 of 6 items passed, 620 s
    PASS  lvs          12 of 12 items passed, 816 s
    PASS  drc          3 of 3 items passed, 1342 s
            note: density was not checked
    figures: wire_length_um=2.157e+06 period_ns=7.2727 setup_slack_ns=1.126 hold_slack_ns=0.13224
    SIGNOFF PARTIAL dimity_asrc (not signed off): 5 passed; not run: lock, design, ...

The verdict is PARTIAL because only these five checks were asked for.

Table 2 compares the block before and after the round.

Table 2. build/eco_a against build/eco_b

================================ ============= =============
Figure                           Before        After
================================ ============= =============
Endpoints under 0.12 ns          65            0
Cells                            38,150        38,722
Cell area (um2)                  587,060       591,264
Decap cells                      72,979        72,617
Fill cells                       16,743        16,927
Flow setup, slow, func (ns)      +1.133        +1.133
Flow hold, fast, func (ns)       +0.079        +0.144
Flow hold, fast, shift (ns)      +0.107        +0.157
Sign-off setup, slow, func (ns)  +1.126        +1.126
Sign-off hold, fast, func (ns)   +0.054        +0.132
Sign-off hold, fast, shift (ns)  +0.083        +0.154
Router violations                0             0
================================ ============= =============

The sign-off figures before the round are those of R10. After the
round sign-off reads hold 12 ps below the flow's figure in func and 3 ps
below it in shift, where R10 read 25 ps below it in func. Its worst hold
in func is now the path from u_coef.b_wen to the write enable of
u_coef.u_coef_b0.

The repair pads more than the 55 and 10 endpoints that miss: it also
pads endpoints that meet the margin only narrowly, a behaviour of the
router's own repair. With that padding turned off in a test, 50
buffers and 6 resized cells lifted func hold to +0.120 ns and shift to
+0.121 ns, and that layout also passed the five checks of sign-off
(hold +0.093 ns in both modes). The setting that turns it off is the
router's own and not OpenROAD's, so the stage does not use it. The
round costs 0.7% of cell area here. A first form of the round left decap
and fill in place, and the repair then found no room and inserted one
buffer.

The stage's own check was seen to fail. With ECO_HOLD_MARGIN = 0.5 on
the same routed block, 7,681 func and 7,111 shift endpoints missed, the
round added 11,969 cells and routed clean, and three endpoints stayed
short::

    ECO: after the round func setup +1.117 ns (0 short), func hold +0.496 ns (2 short), ...
    Error: run_eco.tcl, 311 3 endpoints or limits still miss after the round

What was not checked. Sign-off ran slack, routing, drc, lvs and antenna
only, so clocks, IR drop, the gate-level simulation, the mutants, the
frozen placement check, the kit's density rules and the block's own
checks were not run on the trial layout. The equivalence
target proves the placement netlist, so the ECO netlist is not proved.
The trial exercised the hold repair only: the setup and limit repairs of
the stage have not yet had work on this block. The reports of
run_groute.tcl after its shift-mode hold repair come from the shift
mode (setup_wns_slow_ns 9.351 in groute/summary.txt), because the func
constraints read again there have no scene to be timed in. The repairs
come before that point, but those figures are not func figures.
