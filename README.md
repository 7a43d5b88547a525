# Dimity-ASRC

Dimity-ASRC is the JESD204B sample-rate tracker and polyphase resampler of
a satellite DAC interface chip, in IHP SG13G2. Two 16-bit lanes arrive on
the recovered link clock and are written into two elastic buffers of 512
samples. A 256-phase polyphase filter per channel reads them on the
jitter-cleaned baseband clock, steered by a 32-bit NCO and a
proportional-plus-integral loop that holds each buffer half full while
the far end drifts by up to 300 ppm. One I and one Q sample leave in
every baseband cycle, with a planned clk_bb trunk and five regional clock
gates.

The design is built in two parts from the same sources. The eight-tap
block, `dimity_asrc`, is one flat level of about 33,000 cells and seven
SRAMs on a 3,343 x 680 um strip, sold in two speed grades on one layout
(137.5 MHz and 156.25 MHz). The six-tap part, `dimity_asrc_t6`, has the
requirements' planned six taps per phase and their 256x48 coefficient
memories, about 27,000 cells on a 3,066 x 627 um strip, and is sold at
137.5 MHz. The picture shows the eight-tap block; the six-tap part's is
[doc/layout_t6.png](doc/layout_t6.png).

![Layout](doc/layout.png)

## Status

**All three configurations signed off.** Release 3.1 is commit
d0709d4. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
commit 4c9b1c7 (run R41), whose RTL, bench, constraints, flow and
sign-off configurations d0709d4 keeps unchanged, gave SIGNOFF PASS for
dimity_asrc at 137.5 MHz, dimity_asrc_156m at 156.25 MHz and
dimity_asrc_t6, each with every own check. d0709d4 adds only the choice
of the hand-off constraints' reference registers on each corner's own
extraction, and its hand-off, `make check-handoff` and every failing
twin passed for both parts on the same final DEFs (md5 646b1850 and
b6cb7717). Both period sweeps passed, 432 of 432 runs each. The eight-tap
spare trial's 137.5 MHz configuration passed every check but the
record, whose figures were those of release 3.0's layout; the new
figures of both configurations are recorded (run R41), and the trial's
sign-off was not run again.
signoff/pending is empty. The figures below are those of the recorded
run R40, which R41 repeated. Later commits change documents and run
records only.

Release 3.1 makes three changes, with new layouts of both parts.

- A marker taken after the CONTROL write that clears run is ignored.
  The phase detector's take and used stages were registers of the loop
  region, whose clock stops one edge after run falls, and a stage left
  set there completed at the next edge of that clock, a LOG_DATA_HI
  read with run at 0 or run rising, and wrote a log word, a sequence
  number and PHASE_ERR outside tracking. Both stages now clear with run
  (interface specification, Section 3.4). test=run_stop takes a marker
  at A + 1, A and A - 1 and reopens the loop clock both ways; it fails
  on the RTL before the mend at both tap counts and both periods
  (specification, Section 17.6).
- The clk_bb window, clk_link's bound, skew and the per-region tables
  are judged on the slow corner's own extraction, the platform's rules
  with every capacitance 1.12 times nominal as sign-off takes them,
  with the 5% derates, where release 3.0 read them on the nominal
  extraction. On the slow extraction the first layout of the mended RTL
  with release 3.0's flow came out 0.1 ns (eight taps) and 0.17 ns (six
  taps) later than the flow had aimed, beyond what the root trim could
  take back. The flow now closes the tree on that extraction: the ECO
  stage reads it, balances the regions by pad buffers at their taps and
  trims the root (specification, Section 6.2, run R39). The clock slew
  check reads each corner's own extraction, and the hand-off
  constraints pick their reference registers on them too. The tie-high
  net is split into local tie cells, whose buffered chains had broken
  sign-off's slew limit on the new layout.
- The cell limits are the planned sizes, 33,000 and 27,200, which
  sign-off allows 1.5 times after synthesis (49,500 and 40,800 cells).
  The six-tap part's limits hold the die-area goal of its frozen
  outline.

The specification and the interface specification also state fourteen
rules at the ports and registers that were false or missing, among
them the first marker after each reset, F outside tracking, the relock
bound's conditions, and frame spacing on the ring.

## Targets

Table 1 gives the specification's targets against the eight-tap
block's figures at both grades, and Table 2 those of the six-tap part
(run R40). Clock figures are at the slow corner on its own extraction
with the derates (checks/clock_tree.tcl, checks/clock_slew.tcl).

Table 1. Eight-tap block

| Target | Limit | 137.5 MHz | 156.25 MHz | Source |
|---|---|---|---|---|
| Power on the workload | at most 66.3 and 78.4 mW (15% under release 2.0) | 60.25 mW | 72.33 mW | sign-off power |
| Setup, slow, OCV | clk_bb period, 0.22 ns uncertainty | +1.242 ns | +0.369 ns | sign-off slack |
| Hold, slow, typical and fast, both modes | 0.05 ns uncertainty | +0.068 ns (shift, fast) | the same | sign-off slack |
| clk_bb insertion at every flop and SRAM pin | 2.0 to 2.7 ns, slow extraction, derates | 2.080 to 2.622 ns | the same | checks/clock_tree.tcl |
| Margin to both edges of that window | at least 50 ps | 80 and 78 ps | the same | checks/clock_tree.tcl |
| clk_link insertion | at most 2.7 ns | 2.525 ns | the same | checks/clock_tree.tcl |
| Skew within each domain, latest late less earliest early | at most 0.6 ns | clk_bb 0.542, clk_link 0.449, clk_ring 0.248, scan_clk 0.546 ns | the same | checks/clock_tree.tcl |
| clk_bb flops behind regional gates | at least 85% | 89.9% (3,604 of 4,009) | the same | checks/clock_tree.tcl |
| Gate enable setup | not negative | +4.672 ns worst (coef_b) | +3.800 ns | checks/clock_tree.tcl |
| Clock transition at every tree pin | 0.20 ns (specification, Section 11) | 0.199 ns slow, 0.132 ns fast, both modes | the same | checks/clock_slew.tcl |
| Lane and marker inputs, DAC outputs, ring ports | 2.9, 3.3 and 20 ns | met | met | sign-off sdc, slack |
| Port registers near mean arrival | 2% of the period or 300 ps (500 with macros) | 0.055 ns (clk_bb, slow) | the same | sign-off clocks |
| Crossing and reset bounds | the shorter period of the two clocks | 7.2705 and 7.2727 ns | 6.398 and 6.4 ns | make check-grade-sdc |
| Utilization at RTL freeze | 52% | 52.29% floorplan, 54.08% placed | the same | floorplan, checks/utilization.tcl |
| Outline | die at most 2,274,800 um2 | 3,343.20 x 680.40 um, 2,274,713 um2 | the same | sign-off goals |
| Static IR drop per rail | 3% | VDD 0.071%, VSS 0.080% | VDD 0.084%, VSS 0.092% | sign-off ir |
| Spare groups | every register within 200 um of one (specification, Section 12) | 32 whole groups, worst 174.5 um | the same | checks/spares.tcl |
| Throughput | 1000 outputs per kcycle | 1000 | 1000 | bench test=workload |
| Marker to NCO step | at most 12 cycles | 9 | 9 | bench test=latency |
| Cells | 33,000 planned, at most 49,500 after synthesis | 33,432, 32,690 without buffers and ties | the same | synthesis, sign-off size |
| DRC, LVS, antennas | none | 0 (590 rules), pass, 0 (R41) | the same | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.6% lines, 99.5% branches (R41) | 99.6%, 99.3% (R41) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (R41) | 28 of 30, 19 of 20 (R41) | sign-off mutants |

Table 2. Six-tap part

| Target | Limit | 137.5 MHz | Source |
|---|---|---|---|
| Power on the workload | recorded | 52.48 mW | sign-off power |
| Setup, slow, OCV | clk_bb period, 0.22 ns uncertainty | +1.152 ns | sign-off slack |
| Hold, slow, typical and fast, both modes | 0.05 ns uncertainty | +0.074 ns (shift, fast) | sign-off slack |
| clk_bb insertion at every flop and SRAM pin | 2.0 to 2.7 ns, slow extraction, derates | 2.081 to 2.621 ns | checks/clock_tree.tcl |
| Margin to both edges of that window | at least 50 ps | 81 and 79 ps | checks/clock_tree.tcl |
| clk_link insertion | at most 2.7 ns | 2.609 ns | checks/clock_tree.tcl |
| Skew within each domain, latest late less earliest early | at most 0.6 ns | clk_bb 0.541, clk_link 0.463, clk_ring 0.240, scan_clk 0.541 ns | checks/clock_tree.tcl |
| clk_bb flops behind regional gates | at least 85% | 88.1% (2,958 of 3,358) | checks/clock_tree.tcl |
| Gate enable setup | not negative | +4.950 ns worst (chan_i) | checks/clock_tree.tcl |
| Clock transition at every tree pin | 0.20 ns | 0.169 ns slow, 0.099 ns fast | checks/clock_slew.tcl |
| Lane, marker, DAC and ring budgets | 2.9, 3.3 and 20 ns | met | sign-off sdc, slack |
| Port registers near mean arrival | 2% of the period or 300 ps (500 with macros) | 0.044 ns (clk_bb, slow) | sign-off clocks |
| Utilization at RTL freeze | 52% | 51.87% floorplan, 53.65% placed | floorplan, checks/utilization.tcl |
| Outline | die at most 1,924,100 um2 | 3,066.24 x 627.48 um, 1,924,004 um2 | sign-off goals |
| Static IR drop per rail | 3% | VDD 0.141%, VSS 0.075% | sign-off ir |
| Spare groups | every register within 200 um of one | 29 whole groups, worst 164.2 um | checks/spares.tcl |
| Throughput | 1000 outputs per kcycle | 1000 | bench test=workload |
| Cells | 27,200 planned, at most 40,800 after synthesis | 26,743, 26,119 without buffers and ties | synthesis, sign-off size |
| DRC, LVS, antennas | none | 0 (590 rules), pass, 0 (R41) | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches (R41) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (R41) | sign-off mutants |

The per-region clock tables (insertion delay, skew and enable slack at
each regional gate) are hand-off items, one for each configuration:
[runs/clock_regions.rst](runs/clock_regions.rst),
[runs/clock_regions_156m.rst](runs/clock_regions_156m.rst) and
[runs/clock_regions_t6.rst](runs/clock_regions_t6.rst), which `make
check-handoff` compares with the rebuilt ones. Run records are in
[runs/](runs/runs.rst): the layouts in
[runs/r39_slow_window.rst](runs/r39_slow_window.rst), the recorded
sign-off in [runs/r40_record.rst](runs/r40_record.rst) and the release
run in [runs/r41_release.rst](runs/r41_release.rst).

## Open and known weak

- The eight-tap block's clock slew at the slow corner is 0.199 ns
  against the 0.20 ns limit, at the pad buffer in front of a clk_link
  memory, whose hang buffer drives 1.3 mm of wire from beside the tree
  level that it hangs on. Placing the hang buffer halfway to the memory
  was tried and broke the slew at clk_link's root instead (run R39).
- The eight-tap spare trial on release 3.1's layout passed every check
  of its 137.5 MHz configuration but the record, which held release
  3.0's figures, and its 156.25 MHz run was stopped before its end to
  free the machine. The new figures of both are recorded, and the
  trial's sign-off was not run again (run R41).
- The six-tap part is sold at 137.5 MHz alone, and its spare trial of a
  metal-only change was not built; the spare check holds its 29 groups.
- Own checks that compare with an eight-tap release (the proofs against
  releases 1.2 and 2.2, the abstract against release 1.2's and the
  power-event comparison with release 2.0) run for the eight-tap
  configurations alone. The six-tap part's power is recorded, not held
  to a target.
- test=run_stop sees a marker taken at edge A ignored, which the
  interface allows, so the other outcome it also accepts is never
  exercised. It runs the loop alone, without the channels and a loaded
  bank, because those are clocked apart from the loop region. Its take
  edges rest on the bench's own model of the marker crossing, since the
  bench judges only the ports. Its sequence-number check would pass a
  stale word, so the logged word is told apart by its error.
- tb/tb_dimity_asrc.sv stands outside the specification's lock, so that
  test=run_stop could be added; the other bench files and the case
  files are in it.
- The ECO stage's tap moves are predicted at the pads' mean delay, and
  the window is known only after the changed nets are routed again and
  extracted. The global routes' estimate ranks the regions unlike the
  extraction, so the regions are balanced only on the extraction.
- The assertions run in every bench run on the RTL but not in
  sign-off's gate-level or mutant runs, which simulate netlists; the
  bench's output checks answer the mutants. Removing the scan clear of a
  buffer's held word is seen only by the power-event bench's
  comparison, and removing any one term of the coefficient clear list
  changes no output, because another term covers each event.
- The bench's register values follow its own writes. A write that
  clk_bb takes but whose answer rst_ring_n drops is taken back, which
  would show as a false failure; no closed-loop test meets it. A used
  marker's toggle flip branches the carried states only in the same
  1 ps step as a clk_bb edge, as the simulator samples without delay.
- The power-event bench runs one seed at each grade, and at RTL a scan
  load shifts nothing, so the held words after a real scan load are
  seen only by the functional run after scan on the netlist.
- Paired buffer writes (an estimated 2.6 mW a buffer) and a smaller
  clock tree (an estimated 1 mW) were not built (specification, Section
  16.3).
- Two mutants survive at both eight-tap grades and three at six taps,
  which the bar allows: 0 (u_coef.b_men_upper not reset), 9
  (u_nco.u_sync_coarse3 not reset, mutant 10 at six taps) and, at six
  taps, 33 (the chan_q gate enable inverted while Q is on, which changes
  only power). After reset the bank B gate is closed and a stale enable
  can start only a read that the next edge overwrites; a pointer step
  counts only once the synchronizer holds its right value. Control
  mutant 94 (the log-done condition of the host access), which the
  prover found equivalent in earlier runs, survives in all three
  configurations, so the control draws read 19 of 20 against the bar
  of 14 (run R41). These are judged from every run passing, not proved.
- A swap switch one edge later than the simulated one lies inside the
  window that the interface specification allows and is not seen.
- The bench's random start exists only at time zero, and its sweeps move
  in whole clk_bb cycles without metastability (review table, Section 2).
- The slow and fast parasitics, of sign-off and of the hand-off alike,
  are the nominal extraction with every capacitance scaled by 1.12 and
  0.88, so their wire figures are estimates (integration notes,
  Section 8.2).
- The functional run after scan leaves the SRAM contents unknown in four
  states, checks only the scan-in path and has no capture cycle.
- A coefficient write answered RESET can still have written its word.
  The interface states it, and rst_bb_n invalidates both banks, but the
  host cannot tell which.
- The ECO stage's hold repair also pads endpoints that already meet the
  margin (572 cells for 65 endpoints in run R12).
- No metal fill is drawn and sign-off's release DRC leaves the density
  and filler rules out, so both are left to the chip.
- The decap droop is a charge-balance estimate (specification, Section
  9); no dynamic drop analysis was run.
- The bench cannot sweep a stop edge by edge across a STATUS read,
  because a read follows the CONTROL write's response by tens of edges.
  Bit 8 is not checked at the reads that poll for lock (run R17).
- No mutant of sign-off's draws falls in the lock-loss logic. 22
  hand-made mutants of it were all caught by the bench (run R17), and
  four of them are planted faults of the block's configuration; the
  other 18 are not part of a sign-off run.
- The proofs against releases 1.2 and 2.2 pair registers by name, and
  both copies are read by the same synthesis program, so a misreading
  common to both would not show.
- The worst slack by class is timed on the final DEF with sign-off's
  extraction by the flow's own path classes, not read from sign-off's
  reports, which give only the worst path of each check.
- The spare trial's edit is not observed by any test: the inverter pair
  keeps the function and the moved flop's Q still feeds only its chain.
- Flat timing across a hierarchy does not apply: each part is one flat
  level.

## Releases

The specification's Table 13 lists every release with its commit and
run. Each rebuilds from its own commit with `make signoff`: release 3.0
from a0d88f1, 2.2 from 6bd9772, 2.1 from 8ef08bb, 2.0 from 5998054, 1.3
from d5484eb. Release 1.2 was a metal-only change of release 1.1's
layout, whose script runs at 68977ab (`make eco1`); release 1.1 and 1.0
rebuild from 368032a and a12e1e8.

## Hand-off

`make handoff` builds every view into `build/handoff/` from the flow's
final database, and `make check-handoff` checks each of them against the
sign-off run of its grade, including the abstract's pins against release
1.2's and the pin table against the integration notes (`make
check-handoff-fails` shows each check failing on a planted fault). The
views are listed in the [integration notes](doc/integration.rst),
Section 8. GRADE is dimity_asrc for 137.5 MHz and dimity_asrc_156m for
156.25 MHz. `make PART=t6 handoff` and `make PART=t6 check-handoff` do
the same for the six-tap part, into `build/handoff_t6/` under the name
dimity_asrc_t6, with its own pin table and region table and one grade,
GRADE dimity_asrc_t6 (integration notes, Section 11); its abstract is
not compared with release 1.2's.

| View | Files |
|---|---|
| GDS, merged with cells and memories | dimity_asrc.gds |
| LEF abstract | dimity_asrc.lef |
| Timing models, func and shift at slow, typical, fast, per grade | GRADE_MODE_CORNER.lib |
| Scan-inserted netlist, and the powered one for LVS | dimity_asrc.v, dimity_asrc_pwr.v |
| Parasitics at slow, typical, fast | dimity_asrc_CORNER.spef |
| Constraints for func and shift, per grade | GRADE_MODE.sdc |
| Per-region clock table per grade, pin table | GRADE_clock_regions.rst, pin_table.rst |

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks of
the block's configuration and the lock, design and bench checks of the
156.25 MHz grade's, the bench's checks on the RTL and on their planted
faults, the power-event bench and its planted faults, the check of the
grade's design description, the flow through placement, the floorplan
check and its planted faults, the comparison of the two grades'
constraints and its planted faults, the equivalence proof of the placed
netlist against the RTL, and sign-off's early checks of both grades on
the placed DEF, and the same for the six-tap part: its lock, design,
bench, coverage and mutant checks, the bench's checks and planted
faults, its flow through placement, the floorplan check, the proof and
the early check.

`make signoff` rebuilds both parts' layouts from the RTL to the GDS and
runs the whole sign-off of each grade with the block's own checks at
that grade's clock: utilization, clock trees with the window margins,
skew and enable slack, clock slew, TopMetal2 spacing, spare cells, scan
shift, no unknown output after reset, the functional run after scan,
the proofs against releases 1.2 and 2.2 (`make equivalence-release`,
`make equivalence-release22`), the assertions, the power-event bench
and the bench's checks with their planted faults, then the comparison
of the grades' constraints and the power breakdown. The six-tap part
runs the same own checks but the two proofs and the power-event
comparison, which compare with eight-tap releases. The clock checks
read the slow and fast parasitics of the sign-off run that precedes
them. `make record` writes the figures to runs/signoff.csv. `make
handoff` and `make check-handoff` follow a sign-off run, whose reports
and parasitics they read.

Other targets: `make bench-sweep` runs every bench entry at nine
periods from 6.10 to 7.40 ns with four seeds; `make path-classes` gives
the worst slack by class at both grades on sign-off's extraction; `make
bench-at` runs every bench run at the clock of CHECK_CONFIG's grade, or
at BENCH_PERIOD_NS; `make grade-design` writes design_156m.json again;
`make spare-trial` and `make signoff-spare-trial` build and judge the
metal-only trial change at both grades; `make check-clock-tree-fails`
and `make check-clock-slew-fails` show those checks failing on planted
faults.

Required tools: the `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, KLayout,
Verilator, Yosys, Python 3 and the IHP SG13G2 kit. Build results go to
`build/`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| constraints/ | SDC for func (both grades) and shift |
| flow/ | floorplan, pins, power grid, scan, clock trunk, decap, routing, ECO, GDS and hand-off scripts |
| checks/, tests/ | the block's own measurements, the grades' constraint comparison, scan and four-state runs, checks of the views, CI script |
| signoff/ | sign-off configurations of both parts and grades, the specification's limits, pending rows, the grade's description generator |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, records and the per-region tables |
| eco/ | the metal-only spare trial |
| tools/ | tool recipes, synthesis script, versions |
