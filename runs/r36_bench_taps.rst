.. ====================================================================
.. r36_bench_taps.rst
.. One bench for the eight-tap block and the six-tap part
.. ====================================================================

==============================================
R36 One Bench for Both Tap Counts
==============================================

The bench, the model and the case files now serve the eight-tap block
dimity_asrc and the six-tap part dimity_asrc_t6. The part is chosen by
the define DIMITY_ASRC_T6 alone. The bench includes rtl/dimity_asrc_part.svh
and takes the top's name and TAPS from it, and every count that follows
the tap count is derived from TAPS: the sums and windows of the filter,
the bank loads and read-backs, the last tap of COEF_ADDR, the word
advances before the first valid output after a switch (TAPS/2, RR-29),
the centre and sign taps of the bench's own sets, and the case folder.
The RTL is that of commits 1d55eb3 and ffac39e, which this run did not
change.

``model/gen_cases.py --taps 6`` writes the six-tap case files to
tests/cases/t6 under the same names. Its sinc and low-pass sets are
windowed for six taps (tap k at k - 2 - p/256 samples), the full-scale
rows are six taps wide, and the interpolating set keeps its middle tap
one before the sinc sets' centre tap, as at eight taps. At eight taps the
generator writes the seven locked files byte for byte (``cmp`` on each).
``model/asrc_model.py --switch --taps N`` gives the first valid output
after a switch from the model's closed loop, A + 18 or A + 19 at eight
taps and A + 16 or A + 17 at six, as the bench and the RTL give.

1 Changed lines of checks
=========================

Every other line of a check is as in release 2.2. The table lists each
change with its reason.

================================ ============================================ ===============================
Place                            Change                                       Reason
================================ ============================================ ===============================
tb check_reset_values, test_ring the ID read against the part's value, and a  RR-35, the ID of each part
and check_test_mode_resets       read of the other part's ID named as such
tb test_ring, COEF_ADDR steps    tap 7 and tap 6 of the address tests become  the last tap follows TAPS
                                 LAST_TAP and LAST_TAP - 1 (0x17FF and 0x0603
                                 at eight taps)
tb check_taps_refused (new,      COEF_DATA at taps 6 and 7 of both banks      interface Section 3.1 and
below eight taps only)           answers REFUSED, reads 0, keeps COEF_ADDR    reg_file's tap_refused
                                 and the valid bits, and writes no word of
                                 two phases read back
tb first_valid_edge              the fourth word advance becomes the          RR-29
                                 (TAPS/2)-th
tb test_events, host reads       taps 0 to 7 become 0 to LAST_TAP             the last tap follows TAPS
tb poll_relock                   each read also judged against the lock       the relock check missed
                                 monitor's rule over the errors that the      lock_after_four at six taps
                                 scoreboard carries: locked only after eight
                                 used markers in a row within LOCK_THRESH,
                                 and then locked
dac_checker note_error,          the carried states note each used marker's   feeds the rule above
lock_rule (new)                  error and take edge
link_source note_used_marker     decim taken as it stands at the clk_link     a fault of the model found by
                                 edge after the pin, where link_rx counts     the six-tap sweep (Section 4)
                                 the marker
asrc_tb_pkg make_distinct_sets   centre and sign tables by formula over TAPS  same values at eight taps
================================ ============================================ ===============================

The relock rule of release 2.2 (locked only from the eighth used marker
after the silence) stays. It catches lock_after_four only where the
first errors after the silence are small. At six taps the shorter bank
load moves the silence, and the planted fault read locked 10 used
markers after it, so the run passed. Over four seeds at 6.4 and 7.2727
ns the old rule caught the fault in 6 of 16 runs of test=track_plus
and test=track_minus. The new rule caught it in all 16::

    ERROR 1416251.3 ns: [relock] +300 ppm: locked at edge 194685, 10 used markers after the silence, before eight in a row within LOCK_THRESH

The reads are at most 112 clk_bb edges apart, and the fault locks four
markers (128 edges) early, so some read always falls between the two.

2 Logs at eight taps
====================

Release 2.2's bench (``git show 6bd9772:tb/FILE``) was built on this
RTL and on release 2.2's own (``git archive 6bd9772 rtl``), and this
bench on this RTL, each run with design.json's twelve entries. Every
log of this bench equals both of release 2.2's once the four closing
lines of the simulator (finish location and run report) are dropped.

============ ========= ================ ================ ===============
clk_bb       Runs      Equal, this RTL  Equal, 2.2 RTL   Lines compared
============ ========= ================ ================ ===============
7.2727 ns    12        12               12               7 to 14
6.4 ns       12        12               12               7 to 14
============ ========= ================ ================ ===============

The comparison fails all twelve pairs when the 6.4 ns logs of release
2.2 are set against the 7.2727 ns logs of this bench.

3 Planted faults
================

``make bench-checks-fails`` fails 8 of 8 at both eight-tap grades, and
``make bench-checks``, ``make check-assertions`` (3 of 3) and ``make
check-assertions-fails`` (10 of 10) pass. At six taps ``make
bench-checks-fails PART=t6`` fails 8 of 8 and ``make bench-checks
PART=t6`` passes, with design_t6.json and the kit's 256x48 model, and
the same table ran at 6.4 ns through tests/assertion_faults.py itself.
No find text differs between the parts, so the table is unchanged. The
first failure of each fault, in us:

=============== ============================ ========= ========= ========= =========
Check           Fault                        8, 7.27   8, 6.4    6, 7.27   6, 6.4
=============== ============================ ========= ========= ========= =========
continuity      signoff_mutant_25            4998.017  4762.234  3786.705  3581.024
continuity      half_correction              1669.477  1575.405  1257.442  1191.520
continuity      acquisition_phase            1647.390  1565.178  1237.900  1175.955
continuity      event_laps                   5026.715  4747.706  3771.578  3580.288
continuity      event_host_read              5202.438  4933.177  3965.643  3755.942
switch          signoff_mutant_16            3707.909  3491.881  2850.589  2710.602
relock          lock_after_four              1835.491  1742.851  1416.251  1354.331
distinct        flat_sets                    5093.271  4835.216  3870.752  3668.938
=============== ============================ ========= ========= ========= =========

The control runs of the table pass at both tap counts and both periods.
Each new check was also seen failing once on a copy of the RTL or the
bench::

    ERROR 1091.3 ns: ID 0xa5c0 is the other part's, 0xa5c6 expected at 6 taps
    ERROR 103411.3 ns: write 0x11: status 0, expected 1
    ERROR 121571.3 ns: bank A phase 0x21 tap 3 reads 0xffff after refused taps, written 0x5a03
    ERROR 2850588.8 ns: [switch] switch 1, Q alone: first valid Q output at edge A + 17, expected A + 19 (edge before A enters a new word)
    ERROR 1842211.3 ns: [relock] +300 ppm: not locked at edge 253255, 13 used markers after the silence, eight in a row within LOCK_THRESH before it

They are, in order, the two IDs swapped in reg_file, tap_refused held
at 0, the fourth word advance at six taps, and the lock monitor's
threshold halved at eight taps. The distinct sets tell phases apart at
97.8% of the outputs at six taps and 7.2727 ns (97.5% at 6.4 ns),
against 98.0% and 98.2% at eight taps.

4 Sweep
=======

Every entry ran at the nine periods of ``make bench-sweep`` with seeds
1 to 4, on the dev builds of both parts. The first six-tap sweep failed
test=k9,events at 6.8 ns with every seed::

    ERROR 1204939.3 ns: [continuity] edge 177197: outputs fit none of 21 NCO states carried since the acquisition restart; the first is at index 176845 phase 0, and the outputs fit 176844:220

The write that sets decim 1 was taken between a marker's pin edge and
the next clk_link edge, at which link_rx counts the marker, already
with decim 1. The bench judged it with decim 0 and so used the other
half of the markers from then on. The bench now takes decim at the edge
where link_rx counts the marker. The fault lies in release 2.2's bench,
and no eight-tap run met it.

=========== ============= ============= ====================== ======================
Period (ns) Runs, 8 taps  Runs, 6 taps  Relock, 8 taps         Relock, 6 taps
=========== ============= ============= ====================== ======================
6.10        48 of 48      48 of 48      11 to 22               14 to 22
6.25        48 of 48      48 of 48      10 to 21               10 to 15
6.40        48 of 48      48 of 48      10 to 17               10 to 21
6.60        48 of 48      48 of 48      10 to 20               10 to 14
6.80        48 of 48      48 of 48      10 to 23               10 to 17
7.00        48 of 48      48 of 48      10 to 16               10 to 20
7.20        48 of 48      48 of 48      9 to 19                9 to 19
7.2727      48 of 48      48 of 48      13 to 19               9 to 18
7.40        48 of 48      48 of 48      13 to 19               9 to 16
=========== ============= ============= ====================== ======================

Relock is in used markers, counted at the first STATUS read that showed
the lock. The eight-tap figures equal run R34's, and the six-tap worst,
22, lies inside the bound of 26.

5 Other benches
===============

``make power-events`` (9 of 9 events equal) and ``make
power-events-fails`` pass. The four-state run, the scan shift and the
functional run after scan passed at eight taps on the netlists of the
final DEF 20a5188c, and at six taps on those of run R37, each from a
file list with the part's define and the include folder rtl/. The
six-tap lines::

    PASS xprop: 1196 output samples at clk_bb 7.2727 ns, none unknown after reset
    PASS scan shift: 8 chains, 816 cycles at 50 MHz
    PASS scan function: 8 chains loaded, resets from the scan state, 23035 outputs checked at clk_bb 7.2727 ns

The functional run after scan fails, as it must, on a case with one
coefficient changed (``match no predicted position``).

6 Bench time
============

The twelve runs, one at a time on one thread each, take the times below
(the design descriptions allow 40 s). The workload gives 1,000 outputs
per 1,000 cycles at both tap counts.

=========== =============== =============== ===============
clk_bb      Eight taps (s)  Six taps (s)    Longest run (s)
=========== =============== =============== ===============
7.2727 ns   25.0            21.5            4.1
6.4 ns      27.4            22.8            4.7
=========== =============== =============== ===============

A six-tap bank loads with 1,536 writes against 2,048, so every run that
loads a bank is shorter.

7 Sign-off
==========

Sign-off's lock, design, bench, coverage and mutant checks ran once for
each configuration, one at a time, on six threads. The first six-tap run
caught 0 of 30 mutants, because the top's module line named the top by
its macro and sign-off left the RTL top in beside the mutated netlist.
Commit ffac39e writes the name out for each part, and every run below
is on it.

================= =========== ============ ============ =============== ==========
Configuration     Bench (s)   Lines, br.   Draw         Control         Survivors
================= =========== ============ ============ =============== ==========
dimity_asrc       24.8        99.6, 99.5%  28 of 30     20 of 20        0, 9
dimity_asrc_156m  27.0        99.6, 99.3%  28 of 30     20 of 20        0, 9
dimity_asrc_t6    23.5        99.5, 99.3%  27 of 30     20 of 20        0, 10, 33
================= =========== ============ ============ =============== ==========

Bench time is the sum of the twelve runs' own times in sign-off's bench
check. Survivors 0 and 9 (10 at six taps) are release 2.2's registers
without a reset, and six-tap survivor 33 is release 2.2's mutant 32
(the chan_q gate enable inverted while Q is on), which changes power
alone (specification, Section 17.5). The eight-tap draws moved only
where coef_store's text changed. Of the 55 mutants of each release 2.2
draw, 53 are drawn again and every one caught then is caught now, one
caught mutant gave way to two caught ones, and survivor 32 is no longer
drawn.

8 Not run
=========

Gate-level runs, the configurations' own faults and the layout checks
were not run here. The four-state, scan shift and scan function runs of
Section 5 ran from file lists written in the run's build folder, and
their make targets were not run at either tap count.
