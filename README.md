# Dimity-ASRC

Dimity-ASRC is the JESD204B sample-rate tracker and polyphase resampler of
a satellite DAC interface chip, in IHP SG13G2, sold in two speed grades
on one layout: 137.5 MHz and 156.25 MHz. Two 16-bit lanes arrive on the
recovered link clock and are written into two elastic buffers of 512
samples. An 8-tap, 256-phase polyphase filter per channel
reads them on the jitter-cleaned baseband clock, steered by a 32-bit NCO
and a proportional-plus-integral loop that holds each buffer half full
while the far end drifts by up to 300 ppm. One I and one Q sample leave in
every baseband cycle. The block is one flat level of about 33,000 cells and
seven SRAMs on a 3,343 x 680 um strip, with a planned clk_bb trunk and five
regional clock gates.

![Layout](doc/layout.png)

## Release 2.0

**Both grades signed off.** Release 2.0 is commit 5998054. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it (run R30) gave SIGNOFF
PASS for both sign-off configurations, dimity_asrc at 137.5 MHz and
dimity_asrc_156m at 156.25 MHz, on the one final DEF and GDS, with every
own check at each grade's clock, and `make handoff` and `make
check-handoff` then built and checked every view of both grades. The
figures were recorded first (run R28), and the spare trial passes at both
grades (run R29). signoff/pending holds two rows of the project's own,
both faults of the frozen bench that no run at either grade's period
shows (Open and known weak, below). Later commits change documents and
run records only.

Release 2.0 adds the faster grade that the chip sells on 3.125 Gbps
lanes, with clk_bb at 6.4 ns and clk_link at 6.398 ns (156.25 MHz plus
300 ppm). Every other target holds at both grades in absolute units.

- One functional constraint file serves both grades. GRADE chooses the
  periods, and every crossing and reset bound is derived from the
  periods of its two clocks. `make check-grade-sdc` compares the two
  grades' constraints as the timer reads them and fails on any other
  difference, or on a bound left at the slower period (specification,
  Section 15.1).
- The grade has its own configuration and design description
  (design_156m.json, written from design.json and the grade's limits by
  signoff/grade_design.py and checked by `make check-grade-design`), with
  the modes, ports, macros, crossings, power settings and the four
  lock-loss faults shared with the block's.
- The layout is built at 6.4 ns with release 1.3's floorplan, outline,
  pins, pin order, grid, trunk, regions and spare groups, and the block's
  grade is timed beside it in the flow. The memory lead was built again
  at 6.4 ns and stays 0.2 ns (specification, Table 7), and every clk_bb
  pin lies at least 73 ps inside the insertion window.
- `make signoff` runs both configurations on the same layout, each with
  its own checks at its own clock, and the spare trial is judged by one
  configuration per grade.
- The hand-off gives constraints and timing models per grade, mode and
  corner, and the per-region table at both clocks. The RTL, bench, pins
  and pin order are those of release 1.3.

Release 1.3 (commit d5484eb, 137.5 MHz alone) rebuilds from that commit
with `make signoff`, as release 1.0 does from a12e1e8, release 1.1 from
368032a and release 1.2 from 68977ab.

Table 1 gives the specification's targets against the figures of run
R30 at both grades, beside those of release 1.3 (run R27). Run records
are in [runs/](runs/runs.rst), and excerpts of the release run's reports
are in [runs/r30_release.rst](runs/r30_release.rst), with the worst paths
of each mode at both grades, the path classes, the window margins, the
region tables and power at both clocks.

| Target | Limit | 137.5 MHz (R30) | 156.25 MHz (R30) | Release 1.3 (R27) | Source |
|---|---|---|---|---|---|
| Setup, slow, OCV | clk_bb period, 0.22 ns uncertainty | +1.338 ns | +0.465 ns | +1.321 ns | sign-off slack |
| Hold, slow and fast, both modes | 0.05 ns uncertainty | +0.075 ns (shift, fast) | +0.075 ns | +0.057 ns | sign-off slack |
| Modes | func and shift | both timed at slow, typical, fast | the same | the same | sign-off slack |
| clk_bb insertion at every flop and SRAM pin | 2.0 to 2.7 ns with derates | 2.073 to 2.621 ns | the same | 2.093 to 2.608 ns | checks/clock_tree.tcl |
| Margin to both edges of that window | at least 50 ps | 73 and 79 ps | the same | 93 and 92 ps | checks/clock_tree.tcl |
| clk_link insertion | at most 2.7 ns | 2.618 ns | the same | 2.551 ns | checks/clock_tree.tcl |
| Skew within each domain | at most 0.6 ns | clk_bb 0.314, clk_link 0.249, clk_ring 0.008 ns | the same | 0.280, 0.202, 0.039 ns | checks/clock_tree.tcl |
| clk_bb flops behind regional gates | at least 85% | 90.0% (3,601 of 3,999) | the same | 90.0% | checks/clock_tree.tcl |
| Gate enable setup | not negative | +4.765 ns worst (coef_a) | +3.892 ns | +4.822 ns | checks/clock_tree.tcl |
| Clock tree buffers without a load | none | 0 of 757 | the same | 0 of 796 | checks/clock_tree.tcl |
| Clock transition at every tree pin | 0.20 ns (specification, Section 11) | 0.144 ns slow, 0.085 ns fast, both modes | the same | 0.164, 0.116 ns | checks/clock_slew.tcl |
| Lane and marker inputs | 2.9 ns | met | met | met | sign-off sdc, slack |
| DAC outputs | 3.3 ns | met | met | met | sign-off sdc, slack |
| Ring ports | 20 ns each way | met | met | met | sign-off sdc, slack |
| Port registers near mean arrival | 300 ps (500 with macros) | 0.082 ns | the same | 0.078 ns | sign-off clocks |
| Crossing and reset bounds | the shorter period of the two clocks | 7.2705 and 7.2727 ns | 6.398 and 6.4 ns | 7.2705 and 7.2727 ns | make check-grade-sdc |
| Utilization at RTL freeze | 52% | 52.30% floorplan, 54.07% placed | the same | 52.05%, 53.87% | floorplan, checks/utilization.tcl |
| Outline | die at most 2,274,800 um2 | 3,343.20 x 680.40 um, 2,274,713 um2 | the same | the same | sign-off goals |
| Static IR drop per rail | 3% | VDD 0.082%, VSS 0.075% | VDD 0.093%, VSS 0.086% | 0.064%, 0.059% | sign-off ir |
| Spare groups | every register within 200 um of one (specification, Section 12) | 32 whole groups, worst 171.8 um, none used | the same | worst 173.2 um | checks/spares.tcl |
| Throughput | 1000 outputs per kcycle | 1000 | 1000 | 1000 | bench test=workload |
| Marker to NCO step | at most 12 cycles | 9 | 9 | 9 | bench test=latency |
| Cells | about 33,000 | 33,443 after synthesis | the same | 32,898 | synthesis, sign-off size |
| DRC, LVS, antennas | none | 0 (590 rules of the release bars; 0 of 862 in R28), pass, 0 | the same | 0, pass, 0 | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.5% lines, 99.5% branches | 99.5%, 99.2% | 99.5%, 99.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | 26 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off mutants |
| Power on the workload | (figure only) | 78.00 mW at typical | 92.19 mW | 77.86 mW | sign-off power |

The per-region clock tables (insertion delay, skew and enable slack at
each regional gate, with the gated share) are hand-off items, one for
each grade. `make handoff` writes them from the routed database, and the
copies from run R28 are [runs/clock_regions.rst](runs/clock_regions.rst)
and [runs/clock_regions_156m.rst](runs/clock_regions_156m.rst), which
`make check-handoff` compares with the rebuilt ones.

## Closed and open

Closed in release 2.0:

- The 156.25 MHz grade is signed off on the same layout as the block's
  grade, each by its own configuration and own checks (design review
  RR-15, RR-16, runs R28 and R30).
- No crossing or reset bound can stay at the slower period: both grades
  read one constraint file whose bounds are derived, and the comparison
  of the two grades fails on a planted literal bound (RR-17, RR-18).
- Metal-only changes are judged at both grades, the spare trial first
  (RR-14, run R29).
- A tree buffer whose routed edge would exceed the clock transition
  limit is upsized in the clock tree stage (run R28).

Closed in release 1.3:

- The lock-loss record is part of the RTL, the bench and the model, and
  the RTL is proved equal to release 1.2's patched copy (run R21). Its
  four planted faults are in the block's sign-off configuration (design
  review RR-10).
- The bench runs at any clock (RR-13, run R22), and the 6.4 ns trial
  named the binding paths of a faster grade (RR-11, RR-12, run R23).
- The earliest clk_bb pin, 36 ps above the window's floor in releases
  1.1 and 1.2, now lies 93 ps above it, and the latest 92 ps below the
  ceiling (RR-9, run R24).
- `make signoff` runs one configuration again, and the hand-off views
  keep release 1.2's abstract pins and pin table.

Closed in release 1.2:

- STATUS.locked read 1 with tracking 0 through a stop, and a lock loss
  between two host reads left no trace. Both were shown by bench runs on
  release 1.1's RTL (R17) and fixed by a metal-only change.

Closed in release 1.1:

- Spare cells for metal-only changes, with their check, their table in
  the integration notes and a trial change judged by sign-off (R14).
- Clock trees without idle buffers: the tree builder gave each memory a
  leaf of its own, which the memory's lead then emptied. The memory pins
  are now held out of the tree builder.
- Reset arcs of the timing models equal to the block's own bound within
  2 ps at every mode and corner, with no hold arc.
- `make -n signoff` no longer starts a sign-off run.

Closed in release 1.0:

- STATUS.link_active read 1 for up to 63 cycles after rst_bb_n with the
  link stopped. The bench run test=starve showed it (commit 75121c8), and
  the RTL fix of commit b39d7a9 counts pointer steps only from the second
  cycle with the link seen out of reset.
- Mutants: tests for the clk_bb reset released two cycles early (a
  clk_bb-resolution sweep of the reset release across a write) and for
  the ring node's held byte (rst_ring_n with clk_ring stopped).
- FILL with run at 0 and the first output of the incoming bank after a
  swap are stated in the interface specification, predicted by the model
  and checked by the bench edge by edge.
- The outline is fixed at the numbers of the RTL freeze.
- Clock transition: a 0.20 ns limit on every clock-tree pin, set in both
  SDCs and measured at both corners and modes (run R06).
- Decap cells: about 73,000 cells (2.47 nF) placed before detailed
  routing, with DRC and LVS clean (run R08).
- A functional run after scan: random patterns through all eight chains,
  the three resets from that state and traffic checked against the model,
  on the final netlist (check scan-function).
- Shift-mode hold is repaired in the flow, with func and shift timed side
  by side in global routing.
- A timing ECO stage between detailed routing and the final stage. It
  passes the routed database on unchanged when nothing misses, as on this
  block. In a trial at a 0.12 ns hold margin it repaired 65 endpoints and
  the layout passed sign-off's slack, routing, DRC, LVS and antenna
  checks (run R12).
- Reset cases of the requirements: each reset alone in traffic, the first
  access after each reset, the resets at 160 ns alone and together from a
  random start, in each cycle of the ring handshake, the marker transfer,
  a pointer step and a coefficient or log access, and each reset with its
  clock stopped. The review table names the run for each.
- The placement spread was read and a lower density tried; it was not
  kept because wire, power and slack got worse (run R07).

Open and known weak:

- Mutant 16 (the chan_q gate's enable stuck at 1) is caught at 137.5 MHz
  but survives at 156.25 MHz, so that grade's mutant score is 26 of 30,
  at the bar. Q's one extra clock edge shows only where it meets the
  NCO's word advance, and the one test that switches both channels while
  tracking draws its schedule from a random source that moves with the
  period. At 6.4 ns its three switches all fall on the harmless parity.
  The bench is frozen, so the better test (switches on both parities, or
  a rule on when a channel switched alone becomes valid) is not added
  (specification, Section 15.3, run R28).
- Two faults of the frozen bench stand in signoff/pending. test=track_minus
  reads STATUS a fixed 16 markers after a silence that the ring times in
  ns, while the design relocks after 8 to 19 markers, so the run fails
  on the correct RTL at 6.10, 6.80, 6.85 and 7.40 ns and passes at both
  grades' periods with 40 seeds, by 12 cycles at the least. With seed 7
  at 7.20 and 7.25 ns it also rejects a correct logged phase error. Both
  were found by sweeping the period (run R28).
- Three mutants survive, which the bar allows: 0 (u_coef.b_men_upper not
  reset), 9 (u_nco.u_sync_coarse3 not reset) and 31 (chan_q gate held
  open while Q is off). After reset the bank B gate is closed and a stale
  enable can start only a read that the next edge overwrites. After the
  link_active fix a pointer step counts only once the synchronizer holds
  its right value. The chan_q gate changes only power, and the bench may
  not look inside the block. These are judged from every run passing,
  not proved. Control mutant 94 (the log-done condition of the host
  status) survived in R15, R17 and R19, where the prover of R13, R16,
  R18 and R20 found it equivalent, on the same RTL and bench (run R15),
  as did run R28 at both grades.
- A swap switch one edge later than the simulated one lies inside the
  window that the interface specification allows and is not seen.
- The bench's random start exists only at time zero, and its sweeps move
  in whole clk_bb cycles without metastability (review table, Section 2).
- The slow and fast hand-off parasitics are the typical extraction
  scaled by 1.12 and 0.88, so their wire figures are estimates
  (integration notes, Section 8.2).
- The functional run after scan leaves the SRAM contents unknown in four
  states, checks only the scan-in path and has no capture cycle.
- A coefficient write answered RESET can still have written its word (14
  of 49 steps of the sweep). The interface states it, and rst_bb_n
  invalidates both banks, but the host cannot tell which.
- The ECO stage's hold repair also pads endpoints that already meet the
  margin (572 cells for 65 endpoints in R12).
- No metal fill is drawn and sign-off's DRC leaves the density rules out,
  so both are left to the chip.
- The decap droop of 68 mV (5.7%) is a charge-balance estimate; no
  dynamic drop analysis was run.
- The bench cannot sweep a stop edge by edge across a STATUS read, because
  a read follows the CONTROL write's response by tens of edges. The
  marker-driven loss and the ring reset are swept edge by edge. Bit 8 is
  not checked at the reads that poll for lock (run R17).
- No mutant of sign-off's draws falls in the lock-loss logic. 22
  hand-made mutants of it were all caught by the bench (run R17), and
  four of them are planted faults of the block's configuration; the other
  18 are not part of a sign-off run.
- The clk_bb root is trimmed on the global routes, and the extracted
  layout moved by -30 to +42 ps from that estimate in the builds of run
  R24, which the 50 ps margin has to absorb.
- The proof against release 1.2 pairs registers by name, and both copies
  are read by the same synthesis program, so a misreading common to both
  would not show (run R21).
- The root trim is judged on the global routes, not on the extracted
  database. The extracted margins of 73 and 79 ps needed no second trim.
- The worst slack by class is timed on the final DEF with sign-off's
  extraction by the flow's own path classes, not read from sign-off's
  reports, which give only the worst path of each check.
- The spare trial's edit is not observed by any test: the inverter pair
  keeps the function and the moved flop's Q still feeds only its chain.
- Flat timing across a hierarchy does not apply: the block is one flat
  level.

## Hand-off

`make handoff` builds every view into `build/handoff/` from the flow's
final database, and `make check-handoff` checks each of them against the
sign-off run of its grade, including the abstract's pins against release
1.2's and the pin table against the integration notes (`make
check-handoff-fails` shows each check failing on a planted fault). The
views are listed in the [integration notes](doc/integration.rst),
Section 8. GRADE is dimity_asrc for 137.5 MHz and dimity_asrc_156m for
156.25 MHz.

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
156.25 MHz grade's, the check of the grade's design description, the
flow through placement, the floorplan check and its planted faults, the
comparison of the two grades' constraints and its planted faults, the
equivalence proof of the placed netlist against the RTL, and sign-off's
early checks of both grades on the placed DEF. `make signoff` rebuilds
the layout from the RTL to the GDS and runs the whole sign-off of each
grade with the block's own checks at that grade's clock (utilization,
clock trees with the window margins and enable slack, clock slew,
TopMetal2 spacing, spare cells, scan shift, no unknown output after
reset, functional run after scan, and the proof against release 1.2,
`make equivalence-release`), then the comparison of the grades'
constraints. `make record` writes the figures to runs/signoff.csv. `make
handoff` and `make check-handoff` follow a sign-off run, whose reports the
constraints check reads.

Other targets: `make path-classes` gives the worst slack by class at
both grades on sign-off's extraction; `make bench-at` runs every bench
run at the clock of CHECK_CONFIG's grade, or at BENCH_PERIOD_NS; `make
grade-design` writes design_156m.json again; `make spare-trial` and `make
signoff-spare-trial` build and judge the metal-only trial change at both
grades (run R29).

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
| flow/ | floorplan, pins, power grid, scan, clock trunk, decap, routing, GDS and hand-off scripts |
| checks/, tests/ | the block's own measurements, the grades' constraint comparison, scan and four-state runs, checks of the views, CI script |
| signoff/ | sign-off configurations of both grades, the specification's limits, pending rows, the grade's description generator |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, records and the per-region tables |
| eco/ | the metal-only spare trial |
| tools/ | tool recipes, synthesis script, versions |
