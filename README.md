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

## Release 1.2

**Signed off.** Release 1.2 is commit 68977ab. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it (run R20) gave SIGNOFF
PASS for release 1.1's configuration and for the change's own
configuration, with every one of the block's own checks passing on both
layouts, and `make handoff` and `make check-handoff` then built and
checked every hand-off view from the change's database. signoff/pending
is empty. Later commits change documents and run records only. Run R19,
of commit 842fa21, passed the same way before four planted faults of the
new logic joined the change's configuration.

Release 1.2 is the block's first functional change, made in metal alone
on release 1.1's final database (specification, Section 14):

- STATUS bit 0 reads locked only while the NCO is tracking. The lock
  monitor's bit stays set through a stop, because the loop clock stops
  one edge after run falls, so release 1.1 read locked 1 with tracking 0
  for the whole stop (run R17).
- STATUS bit 8 is the sticky lock_lost. It is set at the clk_bb edge
  after bit 0 falls and cleared after a STATUS read returns it, so a loss
  and relock between two reads of the host is no longer missed (run R17).
- The change uses nine spare cells of spare_g14 and spare_g15 and
  reroutes 20 nets. No cell is added, removed, resized or moved, and the
  base layers, pins, outline, ports, pin order and clock trees are those
  of release 1.1, which sign-off's frozen check confirms. The layout
  picture marks the nine cells in magenta.
- Release 1.1's RTL and layout flow stay as they were, and only the
  checks, hand-off and picture scripts learned to read the change's
  files: `make final` still rebuilds release 1.1's final DEF byte for
  byte (R20), and release 1.0 rebuilds from commit a12e1e8. The RTL and
  test change is `eco/lock_lost.patch`, applied by make to a copy in
  `build/eco1/src`, and the change is the script `eco/lock_lost.tcl` on
  release 1.1's database.
- Sign-off's mutant draws put no mutant into the new logic, so the
  change's configuration plants four faults of it (bit 0 without
  tracking, a set on a rise, a clear that wins over a set, a reset value
  of 1), and the bench must catch each. It caught all four in R20.

Table 1 gives the specification's targets against the figures of run
R20 on the change's layout. Run records are in [runs/](runs/runs.rst),
and excerpts of the release run's report are in
[runs/r19_release.rst](runs/r19_release.rst) and
[runs/r20_release.rst](runs/r20_release.rst).

| Target | Limit | Measured (R20) | Source |
|---|---|---|---|
| clk_bb, clk_link setup, slow, OCV | 137.5 MHz, 0.22 ns uncertainty | +0.915 ns worst (func) | sign-off slack |
| Hold, slow and fast, both modes | 0.05 ns uncertainty | +0.067 ns worst (func and shift, fast) | sign-off slack |
| Modes | func and shift | both timed at slow, typical, fast | sign-off slack |
| clk_bb insertion at every flop and SRAM pin | 2.0 to 2.7 ns with derates | 2.036 to 2.550 ns | checks/clock_tree.tcl |
| clk_link insertion | at most 2.7 ns | 2.584 ns | checks/clock_tree.tcl |
| Skew within each domain | at most 0.6 ns | clk_bb 0.286, clk_link 0.214, clk_ring 0.007 ns | checks/clock_tree.tcl |
| clk_bb flops behind regional gates | at least 85% | 90.1% (3,602 of 3,999) | checks/clock_tree.tcl |
| Gate enable setup | not negative | +4.892 ns worst (coef_a) | checks/clock_tree.tcl |
| Clock tree buffers without a load | none | 0 of 800 | checks/clock_tree.tcl |
| Clock transition at every tree pin | 0.20 ns (specification, Section 11) | 0.162 ns slow, 0.095 ns fast, both modes | checks/clock_slew.tcl |
| Lane and marker inputs | 2.9 ns | met | sign-off sdc, slack |
| DAC outputs | 3.3 ns | met | sign-off sdc, slack |
| Ring ports | 20 ns each way | met | sign-off sdc, slack |
| Port registers near mean arrival | 300 ps (500 with macros) | 0.073 ns | sign-off clocks |
| Utilization at RTL freeze | 52% | 51.96% floorplan, 53.79% placed | floorplan, checks/utilization.tcl |
| Outline | die at most 2,274,800 um2 | 3,343.20 x 680.40 um, 2,274,713 um2 | sign-off goals |
| Static IR drop per rail | 3% | VDD 0.092% (1.10 mV), VSS 0.062% (0.75 mV) | sign-off ir |
| Spare groups | every register within 200 um of one (specification, Section 12) | 32 groups, worst 175.1 um, 9 spares used | checks/spares.tcl |
| Metal-only change | no cell added, removed, resized or moved; base layers, pins, outline, clock trees kept | 0, 0, 0, 0; frozen check passes | sign-off frozen, goals |
| Throughput | 1000 outputs per kcycle | 1000 | bench test=workload |
| Marker to NCO step | at most 12 cycles | 9 | bench test=latency |
| Cells | about 33,000 | 32,898 after synthesis of the patched RTL (32,811 in release 1.1) | synthesis, sign-off size |
| DRC, LVS, antennas | none | 0 (590 rules of the release bars; 0 of 862 on the same layout in R18), pass, 0 | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.5% lines, 99.5% branches (patched copy) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 (patched copy) | sign-off mutants |
| Power on the workload | (figure only) | 78.51 mW at typical | sign-off power |

The per-region clock table (insertion delay, skew and enable slack at each
regional gate, with the gated share) is a hand-off item. `make handoff`
writes it from the change's routed database, and the copy from run R20 is
[runs/clock_regions.rst](runs/clock_regions.rst), which `make
check-handoff` compares with the rebuilt one.

## Closed and open

Closed in release 1.2:

- STATUS.locked read 1 with tracking 0 through a stop, and a lock loss
  between two host reads left no trace. Both were shown by bench runs on
  release 1.1's RTL (R17) and are fixed by the metal-only change, with
  every test that reads STATUS patched (design review RR-5 to RR-8).
- The change's own sign-off configuration, with the specification's
  limits, a frozen table and goals of no cell changed, was recorded
  before the release run (R18).
- `make signoff` runs both configurations and every own check on both
  layouts, and `make handoff` builds the views from the change's database
  with an abstract pin check against release 1.1's.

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
- The earliest clk_bb pin (the capture memory's clock) leads the 2.0 ns
  floor of the insertion window by only 36 ps, because the root delay is
  added in whole buffers (run R15).
- The spare reach check counts spare_g14 and spare_g15 as whole groups
  although nine of their cells are used by release 1.2. The spares left
  near each region are listed in the integration notes, Table 9.
- The bench cannot sweep a stop edge by edge across a STATUS read, because
  a read follows the CONTROL write's response by tens of edges. The
  marker-driven loss and the ring reset are swept edge by edge. Bit 8 is
  not checked at the reads that poll for lock (run R17).
- No mutant of sign-off's draws falls in the new logic. 22 hand-made
  mutants of it were all caught by the bench (run R17), and four of them
  are planted faults of the change's configuration; the other 18 are not
  part of a sign-off run.
- The spare trial's edit is not observed by any test: the moved flop's Q
  still feeds only its chain, and the scan shift, scan function and
  four-state checks were not run on the trial layout (run R14).
- Flat timing across a hierarchy does not apply: the block is one flat
  level.

## Hand-off

`make handoff` builds every view into `build/handoff/` from the final
database of release 1.2's change, and `make check-handoff` checks each of
them, including the abstract's pins against release 1.1's (`make
check-handoff-fails` shows each check failing on a planted fault). The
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
same lock, design and bench checks of the change's configuration on the
patched copy, the flow through placement, the floorplan check and its
planted faults, the equivalence proof of the placed netlist against the
RTL, and sign-off's early checks on the placed DEF. `make signoff`
rebuilds release 1.1's layout from the RTL to the GDS and runs the whole
sign-off and the block's own checks (utilization, clock trees, clock
slew, TopMetal2 spacing, spare cells, scan shift, no unknown output after
reset, functional run after scan), then builds release 1.2's change and
runs its own sign-off configuration and the same checks on it (`make
signoff-eco1` alone). `make record` and `make record-eco1` write the
figures to runs/signoff.csv. `make handoff` and `make check-handoff`
follow a sign-off run, whose report the constraints check reads. `make
eco1` builds the change alone, and `make spare-trial` the earlier trial
change of run R14.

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
| eco/ | release 1.2's patch and change script, and the metal-only trial of release 1.1 |
| tools/ | tool recipes, synthesis script, versions |
