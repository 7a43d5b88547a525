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

## Release 3.0

**All three configurations signed off.** Release 3.0 is commit a0d88f1.
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that
commit (run R38) gave SIGNOFF PASS for dimity_asrc at 137.5 MHz,
dimity_asrc_156m at 156.25 MHz and dimity_asrc_t6, each with every own
check, and the hand-off, its checks and every failing twin then passed
for both parts, as did the eight-tap spare trial once its configurations
named the coefficient macro file (commit 4e71503). The eight-tap final
DEF is release 2.2's (md5 20a5188c)
and the six-tap final DEF equals run R37's (md5 3243466b).
signoff/pending is empty. Later commits change documents and run
records only. Release 2.2 rebuilds from 6bd9772, and earlier releases
from their commits (below).

Release 3.0 adds the six-tap part. One define, `DIMITY_ASRC_T6`, picks
the part in the RTL and the bench: the top's name, TAPS and the
coefficient macro wrapper (specification, Section 18). Every instance
path is the same in both parts, so the constraints, crossing list, flow
scripts, planted faults and checks serve both, and `make PART=t6 ...`
builds and judges the six-tap part beside the eight-tap block, whose
netlist and final DEF are release 2.2's (md5 20a5188c). `make signoff`
builds and judges all three configurations.

- The coefficient store takes its slot, mask and word widths from TAPS
  (a tap's macro at tap / (TAPS/2), its slot at tap mod (TAPS/2)), and
  the eight-tap synthesis gives release 2.2's netlist bit for bit. `make
  equivalence-release22` proves the placed eight-tap netlist equal to
  release 2.2's RTL, read from the history, and its twin fails on a copy
  with another ID.
- The six-tap part reads ID 0xA5C6 (the eight-tap block 0xA5C0), takes
  taps 0 to 5 and refuses COEF_DATA at taps 6 and 7, and its first valid
  output after a channel switch comes at the third word advance, against
  the fourth at eight taps (interface specification, Sections 1.3, 3
  and 3.1).
- Its outline was frozen at 52% of its first synthesis at 7.2727 ns,
  6,360 sites by 162 rows, with the floorplan of the eight-tap block at
  its size; the DAC pins take the 10.08 um pitch of the other pins and
  the same lattice gives 29 spare groups (run R37).
- One bench serves both parts, and every count that follows the tap
  count is derived. At eight taps its logs equal release 2.2's but for
  the simulator's closing lines, every planted fault fails as before and
  both draws catch 28 of 30; at six taps it catches 27 of 30 (run R36).

Table 1 gives the specification's targets against the six-tap part's
figures (runs R36 to R38, all repeated in R38 on the same final DEF). The eight-tap block's table follows in the
next section.

| Target | Limit | Six-tap part, 137.5 MHz | Source |
|---|---|---|---|
| Power on the workload | recorded (eight-tap block 59.59 mW) | 52.43 mW | sign-off power |
| Setup, slow, OCV | clk_bb period, 0.22 ns uncertainty | +0.802 ns | sign-off slack |
| Hold, slow and fast, both modes | 0.05 ns uncertainty | +0.027 ns (func, fast) | sign-off slack |
| clk_bb insertion at every flop and SRAM pin | 2.0 to 2.7 ns with derates | 2.093 to 2.617 ns | checks/clock_tree.tcl |
| Margin to both edges of that window | at least 50 ps | 93 and 83 ps | checks/clock_tree.tcl |
| clk_link insertion | at most 2.7 ns | 2.602 ns | checks/clock_tree.tcl |
| Skew within each domain | at most 0.6 ns | clk_bb 0.289, clk_link 0.255, clk_ring 0.005 ns | checks/clock_tree.tcl |
| clk_bb flops behind regional gates | at least 85% | 88.1% (2,959 of 3,360) | checks/clock_tree.tcl |
| Gate enable setup | not negative | +4.980 ns worst (chan_i) | checks/clock_tree.tcl |
| Clock transition at every tree pin | 0.20 ns | 0.147 ns slow, 0.077 ns fast | checks/clock_slew.tcl |
| Lane, marker, DAC and ring budgets | 2.9, 3.3 and 20 ns | met | sign-off sdc, slack |
| Utilization at RTL freeze | 52% | 51.85% floorplan, 53.59% placed | floorplan, checks/utilization.tcl |
| Outline | 5:1 at 52% of the frozen netlist | 3,066.24 x 627.48 um, 1,924,004 um2 | floorplan |
| Static IR drop per rail | 3% | VDD 0.111%, VSS 0.065% | sign-off ir |
| Spare groups | every register within 200 um of one | 29 whole groups, worst 164.1 um | checks/spares.tcl |
| Throughput | 1000 outputs per kcycle | 1000 | bench test=workload |
| Cells | about 27,200 (ceiling 54,400) | 26,693 after synthesis | synthesis, sign-off size |
| DRC, LVS, antennas | none | 0, pass, 0 | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.5% lines, 99.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | sign-off mutants |

The six-tap part's per-region clock table is
[runs/clock_regions_t6.rst](runs/clock_regions_t6.rst), its first
layout's record [runs/r37_t6_layout.rst](runs/r37_t6_layout.rst), and
the bench's record [runs/r36_bench_taps.rst](runs/r36_bench_taps.rst)
and the release run's [runs/r38_release.rst](runs/r38_release.rst).
The die-area goal of the six-tap part joins its limits after this
release, from the outline above.

## The eight-tap block, release 2.2

**Both grades signed off.** Release 2.2 is commit 6bd9772. It mends
the bench so that the 156.25 MHz grade signs off again with the release
bars; the RTL, constraints, flow and layout are release 2.1's, and the
final DEF is the same file (md5 20a5188c). `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit (run R35)
gave SIGNOFF PASS for dimity_asrc at 137.5 MHz and for dimity_asrc_156m
at 156.25 MHz, with every own check passing at both grades, and `make
handoff`, `make check-handoff`, every failing twin, the period sweep
and both spare trial configurations then passed. Both mutant draws
catch 27 of 30, mutants 25 and 16 among them, and signoff/pending is
empty. Later commits change documents and run
records only.

- The scoreboard carries every state of the NCO and the loop filter
  from the marker that acquires, edge by edge through muted and idle
  cycles, and fails when no carried state fits an output. It replaces
  release 2.1's search within two samples of the last position, which
  accepted mutant 25's stale bank B word and once kept a wrong phase
  (specification, Section 17.1).
- test=switch judges the last valid output at the write's edge A and
  the first at j + 12 after a channel is switched on, for I, Q and both
  at both parities of the word advance, a rule that the specification
  now states (Section 3.6). Mutant 16 fails it at both grades.
- The relock after a silence is polled from the markers' return and
  must read locked from the eighth used marker and by the 26th
  (specification, Section 4.6). The lock-loss sweep counts its
  distances from the edges that take the marker and the read, which the
  period sweep showed necessary.
- test=swap_track tracks at +300 and -300 ppm with five swaps each and
  both banks holding sets of the bench's own formula in which one phase
  step changes 98% of the outputs. test=events runs the power-event
  bench's events that the outputs can judge (laps, swaps, rst_bb_n and
  a host read on an unchanged phase at 0 ppm).
- `make bench-checks-fails` plants eight faults, one or more for each
  new check, and each must fail its own check; the sign-off
  configurations plant mutants 25 and 16 as written faults. `make
  bench-sweep` runs every entry at nine periods from 6.10 to 7.40 ns
  with four seeds.

Release 2.1 (commit 8ef08bb) recovered workload power at both grades
and was signed off at 137.5 MHz only. Releases 2.0 and 2.1 rebuild from
their commits with `make signoff`, as releases 1.0 to 1.3 do from
theirs (a12e1e8, 368032a, 68977ab, d5484eb).

Release 2.1, whose layout and power release 2.2 keeps, reads each
memory only when the word it would deliver may differ from the word
already held at its output. Ports, cycles, pipeline, latency, outline,
pins, floorplan, grid, trunk, regions and spare groups are those of
release 2.0.

- The live coefficient bank is read when the phase index steps, or
  after a swap, a host access, run rising, a reset, scan_en or
  test_mode, and its region's gate opens only for the address, macro
  and capture edges of each read. The step is taken from the NCO's
  phase register one edge ahead, so the word reaches the channels in
  the same cycle as before. The gate enables now sit in the coefficient
  store, registered next to their gates, with +3.78 ns of setup at
  6.4 ns.
- Each elastic buffer reads a two-sample word once and holds it, with a
  valid bit that a pause in reads, rst_bb_n and scan_en clear (design
  review RR-20).
- Concurrent assertions in two checker modules compare the tag of
  every held word with the word that the channels need, and hold the
  gate and read enables to the edges that need them. Each is seen
  failing on a planted gating fault (`make check-assertions-fails`).
- A second bench of the same top (`make power-events`) runs channel
  switches across whole buffer laps, swaps, resets, scan loads and host
  reads on an unchanged phase on release 2.0's RTL and on this one, and
  compares every output at every edge.
- The proof against release 1.2 stays register by register, with the
  changed enables cut alike in both designs and listed by name
  (`make equivalence-release`, checks/release21_cuts.txt).
- The ECO stage trims the clk_bb root on the extracted routes, which
  moved the latest clk_bb pin from 29 to 60 ps under 2.7 ns.
- `make power-breakdown` writes each grade's power by kind, unit and
  macro access from sign-off's per-instance power.

Table 2 gives the workload power by kind and the memory accesses of
both releases (runs/power_r30_*.rst and runs/power_r31_*.rst). The
saving is claimed for the workload alone, whose phase index stands
still for a part of its power window (design review RR-22).

| Kind (mW) | 2.0, 137.5 MHz | 2.1, 137.5 MHz | 2.0, 156.25 MHz | 2.1, 156.25 MHz |
|---|---|---|---|---|
| Coefficient macros | 13.66 | 0.10 | 15.52 | 0.24 |
| Elastic buffer macros | 17.46 | 13.94 | 19.84 | 15.84 |
| Flops, spare flops included | 27.75 | 27.06 | 32.92 | 32.24 |
| Clock tree buffers and gates | 10.40 | 9.79 | 11.82 | 11.18 |
| Other logic, log macro, leakage | 8.73 | 8.70 | 12.09 | 12.05 |
| **Total** (target 66.3 and 78.4 mW) | 78.00 | **59.59** | 92.19 | **71.55** |
| Coefficient reads per 1,000 cycles | 1,000 | 46.2 | 1,000 | 69.6 |
| Buffer reads per 1,000 cycles | 1,000 | 500.1 | 1,000 | 500.2 |

Table 3 gives the specification's targets against the figures of run
R31 at both grades, which runs R33, R35 and R38 repeated on the same
final DEF, beside those of release 2.0 (run R30); the mutant and
coverage figures are release 3.0's (run R38). Run records are in
[runs/](runs/runs.rst). The sign-off excerpts, worst paths and power of
this build are in [runs/r31_record.rst](runs/r31_record.rst), the
bench's checks in [runs/r34_bench_checks.rst](runs/r34_bench_checks.rst)
and the release run's in [runs/r35_release.rst](runs/r35_release.rst).

| Target | Limit | 137.5 MHz (R31) | 156.25 MHz (R31) | Release 2.0 (R30) | Source |
|---|---|---|---|---|---|
| Power on the workload | at most 66.3 and 78.4 mW (15% under release 2.0) | 59.59 mW, 46.2 coefficient and 500.1 buffer reads per kcycle | 71.55 mW, 69.6 and 500.2 | 78.00 and 92.19 mW, 1,000 and 1,000 | sign-off power, make power-breakdown |
| Setup, slow, OCV | clk_bb period, 0.22 ns uncertainty | +1.320 ns | +0.448 ns | +1.338 and +0.465 ns | sign-off slack |
| Hold, slow and fast, both modes | 0.05 ns uncertainty | +0.067 ns (shift, fast) | +0.067 ns | +0.075 ns | sign-off slack |
| Modes | func and shift | both timed at slow, typical, fast | the same | the same | sign-off slack |
| clk_bb insertion at every flop and SRAM pin | 2.0 to 2.7 ns with derates | 2.085 to 2.640 ns | the same | 2.073 to 2.621 ns | checks/clock_tree.tcl |
| Margin to both edges of that window | at least 50 ps | 85 and 60 ps | the same | 73 and 79 ps | checks/clock_tree.tcl |
| clk_link insertion | at most 2.7 ns | 2.611 ns | the same | 2.618 ns | checks/clock_tree.tcl |
| Skew within each domain | at most 0.6 ns | clk_bb 0.319, clk_link 0.193, clk_ring 0.005 ns | the same | 0.314, 0.249, 0.008 ns | checks/clock_tree.tcl |
| clk_bb flops behind regional gates | at least 85% | 89.9% (3,602 of 4,005) | the same | 90.0% | checks/clock_tree.tcl |
| Gate enable setup | not negative | +4.657 ns worst (coef_a) | +3.784 ns | +4.765 and +3.892 ns | checks/clock_tree.tcl |
| Clock tree buffers without a load | none | 0 of 806 | the same | 0 of 757 | checks/clock_tree.tcl |
| Clock transition at every tree pin | 0.20 ns (specification, Section 11) | 0.164 ns slow, 0.103 ns fast, both modes | the same | 0.144, 0.085 ns | checks/clock_slew.tcl |
| Lane and marker inputs | 2.9 ns | met | met | met | sign-off sdc, slack |
| DAC outputs | 3.3 ns | met | met | met | sign-off sdc, slack |
| Ring ports | 20 ns each way | met | met | met | sign-off sdc, slack |
| Port registers near mean arrival | 300 ps (500 with macros) | 0.136 ns | the same | 0.082 ns | sign-off clocks |
| Crossing and reset bounds | the shorter period of the two clocks | 7.2705 and 7.2727 ns | 6.398 and 6.4 ns | the same | make check-grade-sdc |
| Utilization at RTL freeze | 52% | 52.30% floorplan, 54.13% placed | the same | 52.30%, 54.07% | floorplan, checks/utilization.tcl |
| Outline | die at most 2,274,800 um2 | 3,343.20 x 680.40 um, 2,274,713 um2 | the same | the same | sign-off goals |
| Static IR drop per rail | 3% | VDD 0.087%, VSS 0.055% | VDD 0.099%, VSS 0.062% | 0.082% and 0.093% on VDD | sign-off ir |
| Spare groups | every register within 200 um of one (specification, Section 12) | 32 whole groups, worst 173.9 um, none used | the same | worst 171.8 um | checks/spares.tcl |
| Throughput | 1000 outputs per kcycle | 1000 | 1000 | 1000 | bench test=workload |
| Marker to NCO step | at most 12 cycles | 9 | 9 | 9 | bench test=latency |
| Cells | about 33,000 | 33,646 after synthesis | the same | 33,443 | synthesis, sign-off size |
| DRC, LVS, antennas | none | 0 (862 rules), pass, 0 | the same | 0, pass, 0 | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.6% lines, 99.5% branches | 99.6%, 99.3% | 99.5%, 99.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 and 26 of 30 | sign-off mutants |

The per-region clock tables (insertion delay, skew and enable slack at
each regional gate, with the gated share) are hand-off items, one for
each grade. `make handoff` writes them from the routed database, and the
copies are [runs/clock_regions.rst](runs/clock_regions.rst) and
[runs/clock_regions_156m.rst](runs/clock_regions_156m.rst), which
`make check-handoff` compares with the rebuilt ones.

## Closed and open

Closed in release 3.0:

- The six-tap part at the requirements' planned tap count, with its
  256x48 coefficient memories, its own ID and tap range, layout, views,
  pin table and region table, from the same RTL, bench and flow (design
  review RR-29 to RR-36, runs R36 to R38).
- The bench's relock read is held to the lock monitor's rule over the
  carried errors, which a monitor that locks after four markers had
  passed at six taps, and decim is taken at the clk_link edge where the
  link counts the marker, a fault of release 2.2's bench that the
  six-tap sweep found at 6.8 ns (run R36).
- Sign-off's mutant and gate-level benches leave out the file that holds
  the top's module line; the top now writes its name out for each part,
  where a name held in a macro had let the first six-tap draw simulate
  the unmutated RTL (0 of 30, run R36).

Closed in release 2.2:

- The 156.25 MHz grade's mutant draw: mutants 25 (a stale bank B word
  across a phase step) and 16 (the chan_q gate held open) fail the
  bench's output checks at both grades, and both draws catch 27 of 30
  (runs R34 and R35). The row that called the miss a fault of the command is
  gone; the command does what it describes (design review RR-19, as
  corrected).
- The bench's faults bench_relock_wait and bench_phase_match, and the
  lock-loss sweep's distance, which the period sweep found failing at
  four periods: all 432 runs of the sweep over 6.10 to 7.40 ns with four
  seeds pass (run R34).
- The first valid output after a channel switch and the relock bound
  are stated in the specification (Sections 3.6 and 4.6) and checked
  (RR-26, RR-27).

Closed in release 2.1:

- Workload power 23.6% under release 2.0 at 137.5 MHz and 22.4% under
  at 156.25 MHz, on one layout, with every output in the same cycle
  (run R31, specification Section 16).
- The clk_bb root is trimmed again on the extracted routes where a
  window margin is under 60 ps (run R31).
- The proof against release 1.2 keeps the lock-loss logic and every
  other register, with the changed enables cut by name (RR-21).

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

- The six-tap part is sold at 137.5 MHz alone, and its spare trial of a
  metal-only change was not built; the spare check holds its 29 groups.
- The six-tap part's worst hold, +0.027 ns at the fast corner in func
  mode into a coefficient macro's data pin, is 40 ps below the eight-tap
  block's (run R37).
- Own checks that compare with an eight-tap release (the proof against
  release 1.2, the abstract against release 1.2's and the power-event
  comparison with release 2.0) run for the eight-tap configurations
  alone. The six-tap part's power is recorded, not held to a target.
- The assertions run in every bench run on the RTL but not in
  sign-off's gate-level or mutant runs, which simulate netlists; the
  bench's output checks answer the mutants. Removing the scan clear of a
  buffer's held word is seen only by the power-event bench's
  comparison, and removing any one term of the coefficient clear list
  changes no output, because another term covers each event.
- The bench stands outside the specification's lock for this release,
  and returns to it with its new tests before the next release that
  pushes speed, power or area.
- The bench's register values follow its own writes. A write that
  clk_bb takes but whose answer rst_ring_n drops is taken back, which
  would show as a false failure; no closed-loop test meets it. A used
  marker's toggle flip branches the carried states only in the same
  1 ps step as a clk_bb edge, as the simulator samples without delay.
- The power-event bench runs one seed at each grade, and at RTL a scan
  load shifts nothing, so the held words after a real scan load are
  seen only by the functional run after scan on the netlist.
- Paired buffer writes (an estimated 2.6 mW a buffer) and a smaller clock tree
  (an estimated 1 mW) were not built (specification, Section 16.3).
- The static drop on VDD rose to 0.087% and 0.099% at the clk_link root
  buffer beside the north edge, while the current fell (run R31).
- In release 3.0 two mutants survive at both eight-tap grades and three
  at six taps, which the bar allows: 0 (u_coef.b_men_upper not reset),
  9 (u_nco.u_sync_coarse3 not reset, mutant 10 at six taps) and, at six
  taps, 33, release 2.2's mutant 32 (the chan_q gate enable inverted
  while Q is on), which the eight-tap draws no longer pick (run R38). After reset
  the bank B gate is closed and a stale enable can start only a read
  that the next edge overwrites. After the link_active fix a pointer
  step counts only once the synchronizer holds its right value. Mutant
  32 keeps the chan_q gate open while Q is off and closes it for the one
  edge after the switch-on write, so the pipeline starts at the correct
  edge and only power changes (run R34). These are judged from every run passing,
  not proved. Control mutant 94 (the log-done condition of the host
  status) survived in R15, R17 and R19, where the prover of R13, R16,
  R18 and R20 found it equivalent, on the same RTL and bench (run R15),
  as did run R28 at both grades and run R34; in run R35 it survived at
  both grades, so the control draws read 19 of 20 against the bar of 14.
  In run R38 every control draw caught 20 of 20.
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
- The decap droop of 63 mV (5.2%) at 137.5 MHz and 67 mV (5.6%) at
  156.25 MHz is a charge-balance estimate; no dynamic drop analysis was
  run.
- The bench cannot sweep a stop edge by edge across a STATUS read, because
  a read follows the CONTROL write's response by tens of edges. The
  marker-driven loss and the ring reset are swept edge by edge. Bit 8 is
  not checked at the reads that poll for lock (run R17).
- No mutant of sign-off's draws falls in the lock-loss logic. 22
  hand-made mutants of it were all caught by the bench (run R17), and
  four of them are planted faults of the block's configuration; the other
  18 are not part of a sign-off run.
- The proof against release 1.2 pairs registers by name, and both copies
  are read by the same synthesis program, so a misreading common to both
  would not show (run R21).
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
faults, the check of the grade's design description, the
flow through placement, the floorplan check and its planted faults, the
comparison of the two grades' constraints and its planted faults, the
equivalence proof of the placed netlist against the RTL, and sign-off's
early checks of both grades on the placed DEF, and the same for the
six-tap part: its lock, design, bench, coverage and mutant checks, the
bench's checks and planted faults, its flow through placement, the
floorplan check, the proof and the early check. `make signoff` rebuilds
both parts' layouts from the RTL to the GDS and runs the whole sign-off of each
grade with the block's own checks at that grade's clock (utilization,
clock trees with the window margins and enable slack, clock slew,
TopMetal2 spacing, spare cells, scan shift, no unknown output after
reset, functional run after scan, the proof against release 1.2,
`make equivalence-release`, the assertions, the power-event bench and
the bench's checks with their planted faults), then the comparison of the grades'
constraints. The six-tap part runs the same own checks but the proof
against release 1.2 and the power-event comparison with release 2.0,
which compare with eight-tap releases. `make record` writes the figures to runs/signoff.csv. `make
handoff` and `make check-handoff` follow a sign-off run, whose reports the
constraints check reads.

Other targets: `make bench-sweep` runs every bench entry at nine
periods from 6.10 to 7.40 ns with four seeds; `make path-classes` gives the worst slack by class at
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
