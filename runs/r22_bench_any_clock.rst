.. ====================================================================
.. r22_bench_any_clock.rst
.. Bench, model and own runs at any clk_bb period
.. ====================================================================

====================================
R22 Bench at Any Clock
====================================

The bench, the model, the four-state run and the scan function run held
clk_link's nominal period at 1000 / 137.5 ns, so a run started with
another ``+period_ns`` drove the link far from clk_bb. From release 1.3
clk_link's nominal period is clk_bb's, taken from ``+period_ns``, and
each test offsets it by its ppm (``period_bb / (1 + ppm * 1e-6)``).
clk_ring stays at 40 ns and scan shift at 20 ns. R22 runs everything at
the block's 7.2727 ns and at the 6.4 ns of the faster 156.25 MHz grade.
The RTL is that of commit eb46792. The
four-state run used the flow build's synthesized netlist (sha256
21e3e7eb) and the scan function run its final netlist of the release
1.3 layout (8b5effdb), both with the register file's lock_lost flop.

Before the change
=================

The bench of commit eb46792 passes all 12 runs at 7.2727 ns. At 6.4 ns
clk_link stays at 7.2727 ns, so the writer is 12% slower than the reader,
far past the integrator's clamps of about 488 ppm. The read side runs the
buffer dry and acquires again without end, and 11 of the 12 runs fail::

    test track_plus seed 1 clk_bb 6.4000 ns
    ERROR 1604331.3 ns: +300 ppm: no lock within 6000 cycles, STATUS 0x0092
    test ring,stale_lock,missed_loss,lock_lost seed 1 clk_bb 6.4000 ns
    ERROR 191992.3 ns: stale lock: no lock within 6000 cycles, STATUS 0x0082
    test open_loop seed 1 clk_bb 6.4000 ns
    ERROR 1684611.3 ns: open loop: 59 logged errors hold no lock that fell
    bench at clk_bb 6.4 ns: 1 of 12 runs passed

Only test=log passes, because it runs no channel and checks the log's
order alone.

Times in the bench
==================

Every delay, time-out and real constant in tb/ was read for whether it
is a time derived from a period. Table 1 gives those that changed.

Table 1. Bench times that now follow the clocks

================================ ============================ ==========================================
Time                             Before                       From release 1.3
================================ ============================ ==========================================
clk_link nominal period          1000 / 137.5 ns              period_bb
Watchdog                         6 ms (bank_swap 10 ms)       825,000 clk_bb or 150,000 clk_ring cycles,
                                                              the longer (1,375,000 or 250,000)
Reset sweeps, start              120 ns                       3 clk_ring cycles
rst_bb_n sweeps, length          80 clk_bb cycles             to 17.5 clk_ring cycles after the first
                                                              byte (80 steps at 7.2727 ns, 91 at 6.4 ns)
rst_ring_n across STATUS, step   25 ns                        0.625 clk_ring cycle
clk_bb release sweep, first edge 7 before the last byte       a clk_ring cycle and one edge before it
link_active reads after rst_bb_n 10 reads, 400 ns lead        reads reaching cycle 63 (10 and 9), lead of
                                                              160 ns and 6 clk_ring cycles
Marker sweeps across a read      edges -36 to 4, -16 to -2    the same spans around two clk_ring cycles
                                                              in clk_bb edges (11 and 13)
Log read sweep, step             2.9 ns                       0.4 clk_bb cycle
Log time-outs                    edge 20,000 and 60,000       20,000 and 60,000 cycles from each wait's
                                 of the run                   start
Four-state run                   2,000 ns                     275 clk_bb and 50 clk_ring cycles
Scan function watchdog           4 ms                         550,000 clk_bb or 100,000 clk_ring cycles
================================ ============================ ==========================================

These stay in ns: the 160 ns reset minimum of the specification, the
clock start phases (3.1, 1.7 + 0.37 (seed mod 11) and 11.3 ns, below one
period at both clocks), the 0.1 ns and 1 ns settling delays after an edge
or an asynchronous reset, the 1 ns tolerance around clk_ring edges, the
600 ns lead of the release sweep (enough for any clk_bb period below
about 100 ns) and the 3,000 ns link reset of test=starve, which must
outlast a register read that clk_ring times. Every other wait and
time-out already counted cycles of one of the clocks.

Faults of the bench
===================

Two checks of the bench failed once the link followed clk_bb, for
reasons of the bench alone.

At 7.2727 ns clk_link's nominal period moved by 3.75 ppm (7.2727 ns
against 1000 / 137.5 ns). test=track_plus then read FREQ_NOW as 0 and
failed its sign check::

    ERROR 1670411.3 ns: +300 ppm: FREQ_NOW 0x00000000 has the wrong sign

The acquisition starts the error at exactly 0, and the integrator moves
only once the writer has drifted by a whole sample, which at 300 ppm can
take up to 3,333 cycles. The model gives the same sequence of frequency
words (0, 1,220,541, 1,688,246, 1,742,342 at 200-cycle steps). The check
now polls FREQ_NOW until it leaves 0, for at most 1 / ppm cycles, and
then checks the sign. The first non-zero read came after 396 cycles
(track_plus) and 198 cycles (track_minus) at 7.2727 ns.

At 6.4 ns the sweep of one marker's loss across a STATUS read found no
read in the cycle in which lock_lost is set::

    ERROR 337552.3 ns: loss by one marker: no single cycle between the fall and lock_lost (locked to -11, set cycle 1000 to -1000, lock_lost from -9)

Each pass meets the clk_ring edge at a new clk_bb phase, so a marker
lands one edge either side of its aim. Several of the 15 aims fell on a
distance that another had hit, and none on -10. At 7.2727 ns
the same skips happened away from the set cycle. The sweep now aims
again, half a cycle early and late in turn, at every distance between
the last locked read and the first returned one that no pass hit, at
most 8 times. At 6.4 ns two more aims were needed, and at 7.2727 ns none.

Model and cases
===============

``model/asrc_model.py`` takes ``--period-ns`` (clk_bb, 7.2727 by default)
and ``--link-period-ns`` (clk_link's nominal period, clk_bb's by
default), and LoopRun, summarise and status_cases take the same as
arguments. At the defaults the last frequency words of its four loop runs
move with the 3.75 ppm (+300 ppm at K = 32 from 2,068,977 to 2,036,294),
while acquisition, lock, largest error, fill and the STATUS cases stay
as they were. ``--link-period-ns 7.272727272727`` gives the earlier output
line for line. The generator uses no period, and a run of it
(``python3 model/gen_cases.py --out build/tb17/cases``) wrote every file
of tests/cases byte for byte, so the committed cases and their headers
are unchanged.

Runs
====

``make bench-at BENCH_PERIOD_NS=P`` builds the bench once and runs each
plusargs line of design.json's bench at P, two at a time, with a log
each and a summary, and fails if any run fails. ``make xprop`` and ``make
scan-function`` take ``CHECK_PERIOD_NS``. Both default to design.json's
clk_bb period. Table 2 gives the results, with wall times on this
machine.

Table 2. Runs at both clocks

====================================== ======================== ========================
Run                                    7.2727 ns                6.4 ns
====================================== ======================== ========================
Bench of eb46792, 12 runs              12 pass, 18.1 s          1 passes, 22.7 s
Bench, 12 runs                         12 pass, 17.8 s          12 pass, 17.1 s
make bench-at, build and runs          14.7 s                   13.4 s
Four-state run                         PASS, 1,196 samples      PASS, 1,340 samples
Four-state run without rst_ring_n      fails, 100 unknown       fails, 100 unknown
Scan function run                      PASS, 23,058 outputs,    PASS, 24,916 outputs,
                                       25.0 s                   26.7 s
Scan function, three bad inputs        each fails, 48.9 s       not run
Sign-off lock, design, bench           SIGNOFF PARTIAL, 3 of 3  --
                                       pass, 26.7 s
====================================== ======================== ========================

The bench times are the sums of the runs. The four-state runs took
0.5 s each. A few lines of the runs at 6.4 ns::

    marker-to-step latency 9 to 9 clk_bb cycles over 54 steps, 54 markers
    swap: last outgoing output at edge 19, first incoming at edge 20 after clk_ring edge k + 2
    loss by one marker: locked seen up to -11 clk_bb edges after the marker, lock_lost 0 with locked 0 at -10, returned from -9, 0 markers within LOCK_THRESH 0, 2 aimed again
    rst_bb_n across a request: 47 answered OK, 44 RESET
    FIGURE outputs_per_kcycle 1000
    PASS xprop: 1340 output samples at clk_bb 6.4000 ns, none unknown after reset
    PASS scan function: 8 chains loaded, resets from the scan state, 24916 outputs checked at clk_bb 6.4000 ns

Every count seen at the ports is the same at both clocks: the latency
of 9 cycles, the swap window, the 4,096-cycle silence (locked at 4,087
to 4,089 and unlocked at 4,102 to 4,104 cycles) and 1,000 outputs per
1,000 cycles. Sign-off ran the bench in Verilator at design.json's clock
(``--only lock,design,bench``) and saw clk_bb at 7.273 ns and clk_link at
7.271 and 7.275 ns.

The four faults of the lock-loss logic in sign-off's configuration were
made in copies of ``rtl/reg_file.sv`` and run through ``make bench-at``
at both clocks. Table 3 gives the runs that failed on each.

Table 3. Faults of the lock-loss logic

====================== ======================================= =======================================
Fault                  7.2727 ns                               6.4 ns
====================== ======================================= =======================================
status_bit0_stale      ring                                    ring
lock_lost_set_on_rise  track_plus, track_minus, starve         track_plus, track_minus, ring, starve
lock_lost_clear_wins   ring                                    ring
lock_lost_reset_high   open_loop, ring, resets, reset_sweep,   open_loop, ring, resets, reset_sweep,
                       starve                                  starve
====================== ======================================= =======================================

At 6.4 ns lock_lost_clear_wins is caught by the read in the set cycle
at distance -10, the distance that the sweep had to aim at again.

Not run
=======

Mutants, coverage, gate-level runs and a whole sign-off were not run,
and sign-off judges the bench at design.json's clock only. The scan
function run's bad inputs were run at 7.2727 ns alone. Both netlist runs
at 6.4 ns used the layout built for 137.5 MHz, with cells of no delay, so
they test the function at the period and not its timing. The FILL check
with run at 0 now reads one coarse step (16 samples) from its estimate at
both clocks (342 against 326, 373 against 357), inside its tolerance of
20, because the pointer is sampled only about when the access is done.
