# Dimity-ASRC

Dimity-ASRC is the JESD204B sample-rate tracker and polyphase resampler of
a satellite DAC interface chip, in IHP SG13G2 at 137.5 MHz. Two 16-bit
lanes arrive on the recovered link clock and are written into two elastic
buffers of 512 samples. An 8-tap, 256-phase polyphase filter per channel
reads them on the jitter-cleaned baseband clock, steered by a 32-bit NCO
and a proportional-plus-integral loop that holds each buffer half full
while the far end drifts by up to 300 ppm. One I and one Q sample leave in
every baseband cycle. The block is one flat level of about 33,000 cells and
seven SRAMs on a 3,343 x 680 um strip, with a planned clk_bb trunk and five
regional clock gates.

![Layout](doc/layout.png)

## Release 1.3

**Signed off.** Release 1.3 is commit d5484eb. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it (run R27) gave
SIGNOFF PASS with every one of the block's own checks, and `make handoff`
and `make check-handoff` then built and checked every hand-off view from
its database. signoff/pending is empty. Later commits change documents
and run records, and the timer of the bench-at target, which no sign-off
step runs. The recorded build of run R25 gave the same final DEF byte for
byte.

Release 1.3 carries release 1.2's function in the RTL and in new base
layers, at the block's targets of 137.5 MHz:

- STATUS bit 0 reads locked only while the NCO is tracking, and bit 8 is
  the sticky lock_lost (specification, Section 14). Release 1.2 made
  this change in metal on spare cells, and release 1.3 writes it into
  rtl/, tb/, model/ and the scan function run. The equivalence tool
  proves the RTL equal to release 1.2's patched copy, register by
  register, and fails on a planted difference (run R21). Four planted
  faults of the logic are part of the block's sign-off configuration,
  and the bench catches each.
- The bench, the model, the four-state run and the scan function run
  follow the clock they run at: clk_link's nominal period is clk_bb's,
  offset by each test's ppm, and every period-derived time scales. All of
  them pass at 7.2727 ns and at 6.4 ns, where the bench of release 1.2
  failed 11 of its 12 runs (run R22).
- A flow trial at 6.4 ns, the period of a planned 156.25 MHz grade,
  misses no path, so no cycle seen at the ports has to move before the
  bench is frozen for that grade (run R23, specification, Section 15).
- The layout is rebuilt from the new RTL with the floorplan, outline,
  pins, pin order, grid, trunk, regions and spare groups of release 1.1.
  The clk_bb root is now trimmed on the global routes to centre the
  insertion window, and every clk_bb flop and memory clock pin lies at
  least 50 ps inside both edges (run R24). All 32 spare groups are free,
  and the metal-only spare trial passes its own sign-off on them (run
  R26).
- Release 1.2's configuration, patch and change script left main. Each
  earlier release rebuilds from its own commit: release 1.0 from
  a12e1e8, release 1.1 from 368032a, and release 1.2 from 68977ab, where
  `make signoff` rebuilds release 1.1's layout and its metal change.

Table 1 gives the specification's targets against the figures of run
R27, beside those of release 1.2 (run R20). Run records are in
[runs/](runs/runs.rst), and excerpts of the release run's report are in
[runs/r27_release.rst](runs/r27_release.rst), with the worst paths of
each mode, the window margins, the proof against release 1.2, the runs at
6.4 ns and the trial's path classes.

| Target | Limit | Release 1.3 (R27) | Release 1.2 (R20) | Source |
|---|---|---|---|---|
| clk_bb, clk_link setup, slow, OCV | 137.5 MHz, 0.22 ns uncertainty | +1.321 ns (func) | +0.915 ns | sign-off slack |
| Hold, slow and fast, both modes | 0.05 ns uncertainty | +0.057 ns (func, fast) | +0.067 ns | sign-off slack |
| Modes | func and shift | both timed at slow, typical, fast | the same | sign-off slack |
| clk_bb insertion at every flop and SRAM pin | 2.0 to 2.7 ns with derates | 2.093 to 2.608 ns | 2.036 to 2.550 ns | checks/clock_tree.tcl |
| Margin to both edges of that window (release 1.3) | at least 50 ps | 93 and 92 ps | 36 and 150 ps | checks/clock_tree.tcl |
| clk_link insertion | at most 2.7 ns | 2.551 ns | 2.584 ns | checks/clock_tree.tcl |
| Skew within each domain | at most 0.6 ns | clk_bb 0.280, clk_link 0.202, clk_ring 0.039 ns | 0.286, 0.214, 0.007 ns | checks/clock_tree.tcl |
| clk_bb flops behind regional gates | at least 85% | 90.0% (3,601 of 3,999) | 90.1% | checks/clock_tree.tcl |
| Gate enable setup | not negative | +4.822 ns worst (chan_q) | +4.892 ns | checks/clock_tree.tcl |
| Clock tree buffers without a load | none | 0 of 796 | 0 of 800 | checks/clock_tree.tcl |
| Clock transition at every tree pin | 0.20 ns (specification, Section 11) | 0.164 ns slow, 0.116 ns fast, both modes | 0.162, 0.095 ns | checks/clock_slew.tcl |
| Lane and marker inputs | 2.9 ns | met | met | sign-off sdc, slack |
| DAC outputs | 3.3 ns | met | met | sign-off sdc, slack |
| Ring ports | 20 ns each way | met | met | sign-off sdc, slack |
| Port registers near mean arrival | 300 ps (500 with macros) | 0.078 ns | 0.073 ns | sign-off clocks |
| Utilization at RTL freeze | 52% | 52.05% floorplan, 53.87% placed | 51.96%, 53.79% | floorplan, checks/utilization.tcl |
| Outline | die at most 2,274,800 um2 | 3,343.20 x 680.40 um, 2,274,713 um2 | the same | sign-off goals |
| Static IR drop per rail | 3% | VDD 0.064% (0.76 mV), VSS 0.059% (0.71 mV) | 0.092%, 0.062% | sign-off ir |
| Spare groups | every register within 200 um of one (specification, Section 12) | 32 whole groups, worst 173.2 um, none used | 9 spares used | checks/spares.tcl |
| Throughput | 1000 outputs per kcycle | 1000 | 1000 | bench test=workload |
| Marker to NCO step | at most 12 cycles | 9 | 9 | bench test=latency |
| Cells | about 33,000 | 32,898 after synthesis | 32,898 (patched copy) | synthesis, sign-off size |
| DRC, LVS, antennas | none | 0 (590 rules of the release bars; 0 of 862 in R25), pass, 0 | 0, pass, 0 | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.5% lines, 99.5% branches | 99.5%, 99.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off mutants |
| Power on the workload | (figure only) | 77.86 mW at typical | 78.51 mW | sign-off power |

The per-region clock table (insertion delay, skew and enable slack at each
regional gate, with the gated share) is a hand-off item. `make handoff`
writes it from the routed database, and the copy from run R27 is
[runs/clock_regions.rst](runs/clock_regions.rst), which `make
check-handoff` compares with the rebuilt one. The release record sets it
beside release 1.2's.

## Closed and open

Closed in release 1.3:

- The lock-loss record is part of the RTL, the bench and the model, and
  the RTL is proved equal to release 1.2's patched copy (run R21). Its
  four planted faults are in the block's sign-off configuration (design
  review RR-10).
- The bench runs at any clock (RR-13, run R22), and the 6.4 ns trial
  names the binding paths of a faster grade (RR-11, RR-12, run R23).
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

- Three mutants survive, which the bar allows: 0 (u_coef.b_men_upper not
  reset), 9 (u_nco.u_sync_coarse3 not reset) and 31 (chan_q gate held
  open while Q is off). After reset the bank B gate is closed and a stale
  enable can start only a read that the next edge overwrites. After the
  link_active fix a pointer step counts only once the synchronizer holds
  its right value. The chan_q gate changes only power, and the bench may
  not look inside the block. These are judged from every run passing,
  not proved. Control mutant 94 (the log-done condition of the host
  status) survived in R15, R17 and R19, where the prover of R13, R16,
  R18 and R20 found it equivalent, on the same RTL and bench (run R15).
- A swap switch one edge later than the simulated one lies inside the
  window that the interface specification allows and is not seen.
- The bench's random start exists only at time zero, and its sweeps move
  in whole clk_bb cycles without metastability (review table, Section 2).
- The slow and fast hand-off parasitics are the typical extraction
  scaled by 1.12 and 0.88, so their wire figures are estimates
  (integration notes, Section 7.2).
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
- The 6.4 ns trial is judged by the flow's own reports and extraction,
  not by sign-off, and its crossings kept their 137.5 MHz bounds. The
  gate-level runs at 6.4 ns used the 137.5 MHz netlists without delays
  (runs R22 and R23).
- The spare trial's edit is not observed by any test: the inverter pair
  keeps the function and the moved flop's Q still feeds only its chain.
  Scan shift and scan function pass on the trial layout of run R26.
- Flat timing across a hierarchy does not apply: the block is one flat
  level.

## Hand-off

`make handoff` builds every view into `build/handoff/` from the flow's
final database, and `make check-handoff` checks each of them, including
the abstract's pins against release 1.2's and the pin table against the
integration notes (`make check-handoff-fails` shows each check failing on
a planted fault). The
views are listed in the [integration notes](doc/integration.rst),
Section 7:

| View | Files |
|---|---|
| GDS, merged with cells and memories | dimity_asrc.gds |
| LEF abstract | dimity_asrc.lef |
| Timing models, func and shift at slow, typical, fast | dimity_asrc_MODE_CORNER.lib |
| Scan-inserted netlist, and the powered one for LVS | dimity_asrc.v, dimity_asrc_pwr.v |
| Parasitics at slow, typical, fast | dimity_asrc_CORNER.spef |
| Constraints for func and shift | dimity_asrc_MODE.sdc |
| Per-region clock table, pin table | clock_regions.rst, pin_table.rst |

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
flow through placement, the floorplan check and its planted faults, the
equivalence proof of the placed netlist against the RTL, and sign-off's
early checks on the placed DEF. `make signoff` rebuilds the layout from
the RTL to the GDS and runs the whole sign-off and the block's own checks
(utilization, clock trees with the window margins, clock slew, TopMetal2
spacing, spare cells, scan shift, no unknown output after reset,
functional run after scan, and the proof against release 1.2, `make
equivalence-release`). `make record` writes the figures to
runs/signoff.csv. `make handoff` and `make check-handoff` follow a
sign-off run, whose report the constraints check reads.

Other targets: `make bench-at BENCH_PERIOD_NS=6.4` runs every bench run
at another clock, and `make xprop scan-function CHECK_PERIOD_NS=6.4` the
four-state and scan function runs; `make trial-6p4` runs the flow at
6.4 ns with the path report by class; `make spare-trial` and `make
signoff-spare-trial` build and judge the metal-only trial change of runs
R14 and R26.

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
| constraints/ | SDC for func and shift |
| flow/ | floorplan, pins, power grid, scan, clock trunk, decap, routing, GDS and hand-off scripts |
| checks/, tests/ | the block's own measurements, scan and four-state runs, checks of the views, CI script |
| signoff/ | sign-off configuration, the specification's limits, pending rows |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, records and the per-region table |
| eco/ | the metal-only spare trial |
| tools/ | tool recipes, synthesis script, versions |
