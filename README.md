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

## Status

**Not signed off.** `make signoff` from a clean checkout of commit
02b0087 (run R05) gave SIGNOFF OPEN: every check passed but mutants,
which stands in signoff/pending (see Open below), and the block's own
checks passed. The RTL is frozen at commit 51e6725.

Table 1 gives the specification's targets against the measured figures.
Figures come from the whole sign-off run R05 (clean checkout of commit
02b0087, RTL of commit 51e6725) unless the table names another run. Run
records are in [runs/](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_bb, clk_link setup, slow, OCV | 137.5 MHz, 0.22 ns uncertainty | +0.977 ns worst (func) | sign-off slack |
| Hold, slow and fast, both modes | 0.05 ns uncertainty | +0.052 ns worst (shift, fast) | sign-off slack |
| Modes | func and shift | both timed at slow, typical, fast | sign-off slack |
| clk_bb insertion at every flop and SRAM pin | 2.0 to 2.7 ns with derates | 2.080 to 2.610 ns | checks/clock_tree.tcl |
| clk_link insertion | at most 2.7 ns | 2.577 ns | checks/clock_tree.tcl |
| Skew within each domain | at most 0.6 ns | clk_bb 0.296, clk_link 0.217, clk_ring 0.009 ns | checks/clock_tree.tcl |
| clk_bb flops behind regional gates | at least 85% | 90.7% (3,572 of 3,938) | checks/clock_tree.tcl |
| Gate enable setup | not negative | +4.729 ns worst (coef_b) | checks/clock_tree.tcl |
| Lane and marker inputs | 2.9 ns | met | sign-off sdc, slack |
| DAC outputs | 3.3 ns | met | sign-off sdc, slack |
| Ring ports | 20 ns each way | met | sign-off sdc, slack |
| Port registers near mean arrival | 300 ps (500 with macros) | 0.122 ns | sign-off clocks |
| Utilization at RTL freeze | 52% | 52.0% floorplan, 53.5% placed, 54.6% final | run R02, R03 |
| Static IR drop per rail | 3% | 0.089% (1.07 mV) at 264 feed points a rail | sign-off ir |
| Throughput | 1000 outputs per kcycle | 1000 | bench test=workload |
| Marker to NCO step | at most 12 cycles | 9 | bench test=latency |
| Cells | about 33,000 (ceiling 66,000) | 32,875 after synthesis | sign-off size |
| DRC, LVS, antennas | none | 0, pass, 0 | sign-off drc, lvs, antenna |
| Coverage | 90% lines and branches | 99.5% lines, 99.5% branches (bench of fda0463) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30, 19 of 20 (open, bench of fda0463) | sign-off mutants |

The per-region clock table (insertion delay, skew and enable slack at each
regional gate, from the routed database) is written by `make
check-clock-tree` to `build/checks/clock_regions.rst`; the copy from the routed database of R03, which R05 rebuilt unchanged, is in
[runs/clock_regions.rst](runs/clock_regions.rst).

## Closed and open

Closed: full-size RTL at eight taps, the testbench's twelve runs, coverage,
equivalence and the RTL check, crossings, structure, the floorplan and
scan targets, the clock trunk and regional gates, every timing, clock and
electrical check in both modes, routing, antennas, DRC with the extra
rules, LVS, and the block's own checks (insertion, skew, gating, enable
slack, utilization, TopMetal2 spacing, scan shift through all eight
chains, no unknown output after reset).

Open:

- Mutants: sign-off's mutant check caught 25 of 30 over all modules
  against the 26 it needs (19 of 20 in control logic passes). Five
  survivors remain: three lost resets of registers that every cycle of a
  160 ns reset reloads, a channel gate held open while the channel is
  off, and the clk_bb reset released two cycles early. None was seen to
  change a port in trace comparisons, which is not a proof. They stand in
  [signoff/pending](signoff/pending).
- STATUS.link_active reads 1 for up to 63 cycles after rst_bb_n even with
  the link stopped, because the coarse pointer's synchronizers leave
  reset at 0 and their first value looks like a step. The interface
  specification says it should read 0. Found by reasoning from a bench
  probe; no bench run checks it yet, and the frozen RTL is unchanged.
- FILL reads 0 while run is 0; the interface specification does not say
  what it reads then.
- The swap select can move by one cycle without an output changing, so
  the bench does not see that fault (a mixed word at the switch is seen).
- The fast-corner hold margin in shift mode is +0.052 ns, and coef_b's
  SRAM clock pin arrives 0.080 ns above the 2.0 ns floor.
- The scan shift simulation covers shift only; a functional run after
  shift and resets is not simulated.
- Flat timing across a hierarchy does not apply: the block is one flat
  level.

The static IR drop at the assumed chip TopMetal2 crossings (264 feed
points a rail, see the integration notes) is 0.089% (1.07 mV) in the
sign-off runs R04 and R05.

## Build and test

The test command, which continuous integration runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
flow through placement, the floorplan check and its planted faults, the
equivalence proof of the placed netlist against the RTL, and sign-off's
early checks on the placed DEF. `make signoff` rebuilds everything from
the RTL to the GDS and runs the whole sign-off and the block's own
checks; `make record` does the same and writes runs/signoff.csv.

Required tools: the `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator,
Python 3 and the IHP SG13G2 kit. Build results go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| constraints/ | SDC for func and shift |
| flow/ | floorplan, pins, power grid, scan, clock trunk, routing and GDS scripts |
| checks/, tests/ | the block's own measurements, scan shift and four-state runs, CI script |
| signoff/ | sign-off configuration, the specification's limits, pending rows |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table and records |
| tools/ | tool recipes, synthesis script, versions |
