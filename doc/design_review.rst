.. ====================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. ====================================================================

=========================
Dimity-ASRC Design Review
=========================

1 Findings
==========

The plan was reviewed by working concrete cases through it: budgets,
pin counts, clock and power plans, and the design's own hazards. Table 1
gives each fault that was shown with a failing case, its severity, the fix
now in the specification, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``). Rows R2 come from
a second reading of the plan, row R3 from the change to eight taps, and
rows RR-1 to RR-4 from the plan of release 1.1 (spare cells, clock trees
without idle buffers, exact reset arcs), rows RR-5 to RR-8 from the
plan of release 1.2 (the lock-loss flag by a metal-only change), rows
RR-9 to RR-13 from the plan of release 1.3 and of a faster grade (the
flag in the RTL, a bench for any clock, a 6.4 ns trial), rows RR-14 to
RR-18 from the plan of release 2.0 (a 156.25 MHz grade signed off on
the same layout), rows RR-19 to RR-22 from the plan of release 2.1
(power recovery at both grades), rows RR-23 to RR-28 from the plan
of release 2.2 (output checks of the bench), and rows RR-29 to RR-36
from the plan of release 3.0 (the six-tap part), which were reviewed
the same way against the released block. Row RR-19 was corrected after
release 2.1.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Bank swap at edge k: both gate enables change at k+1, so up to three samples use a stale word or one read for another phase.
     - serious
     - Make-before-break swap: the incoming gate opens and its macros read the same phases, the select moves three cycles later with the address and reaches the data select with the first word read under it, and the outgoing gate closes after. Host writes to either bank are refused while the swap runs.
     - Bench test=bank_swap: 12 swaps with markers 16 clk_link cycles apart, so a phase step falls in every swap window, every output compared with the model, the outgoing bank required before and the incoming bank from the output edge that the interface states (Section 3.2, edge 20 or 21 after the write's crossing). A switch one edge later than the simulated edge 20 lies inside that window and is not seen.
   * - DR-2
     - Host reads of a gated memory get no clock: a standby-bank read-back or a log read with run 0 returns stale data, and with run 1 the log is overwritten during a slow readout.
     - serious
     - Each region's enable includes a pending host access, the macro access is issued one cycle after the enable, the log has its own freeze bit, and a log write meeting a host read goes first, the read one cycle later.
     - Bench test=bank_swap (full read-back of the standby bank while running) and test=log (log reads swept across log writes, full frozen read with run 1 and run 0).
   * - DR-3
     - Independent resets break the toggle handshakes: a finished request runs again, a request sent during a reset is answered but never runs, a stale marker fires.
     - serious
     - Each reset reaches the other domains through a synchronizer and acts there as a synchronous clear, the edge history follows the synchronized toggle while the other side is in reset, the ring answers RESET while clk_bb is in reset, and the first marker after rst_link_n is discarded.
     - Bench test=resets, test=reset_sweep, test=ring and test=starve, listed by reset in Table 2.
   * - DR-4
     - Disabling one channel stops its read position, so it returns hundreds of samples behind the other, and two enable writes start the channels 11 or more cycles apart.
     - serious
     - The NCO's carry, phase and index travel on free-clock transit registers, an enabled channel reloads its address from the index and flushes with valid 0, a disabled one clears its outputs first, and both enables sit in CONTROL.
     - Bench test=track_minus: ten random disables of I, Q or both mid-traffic, I and Q compared with the model on every output.
   * - DR-5
     - One scan clock on three unbalanced trees: ring-to-register paths miss hold by 1.8 ns and port registers spread over 2 ns.
     - serious
     - clk_link and clk_ring trees are built to the same nominal insertion as clk_bb with root delays of the same buffer types.
     - Sign-off timing in shift mode (hold, clocks) and checks/clock_tree.tcl in shift mode, which reports all three trees.
   * - DR-6
     - The SRAM read budget used 0.15 ns of flop setup (0.30 to 0.33 ns at slow), and macro input hold of 0.85 to 1.06 ns at slow misses by about 0.9 ns on some 630 pins.
     - moderate
     - Macro clock pins planned 0.2 ns before their registers, and delay cells budgeted for hold.
     - Sign-off slack at slow and fast, with the SRAM read and input hold paths quoted in the run records and the hold-cell count in the runs table.
   * - DR-7
     - A block drop of 2.9% plus 1% in the chip's TopMetal2 grid gives 3.9% at the cells.
     - moderate
     - No change: the block is one level and 3% per rail is its own budget from its supply pins. The integration notes state this and the assumed strap pitch.
     - Sign-off ir with feed points at the assumed TopMetal2 crossings.
   * - DR-8
     - At slow, the 2.7 mm trunk to a channel tap takes 1.3 to 1.5 ns, and far leaves reach 2.61 to 2.78 ns with the late derate.
     - minor
     - Repeaters about every 500 um on double-width Metal5, local trees budgeted at 0.85 ns, and the window judged with derates (nominal 2.11 to 2.57 ns).
     - checks/clock_tree.tcl on the routed database at slow with derates.
   * - DR-9
     - Markers at least 16 clk_link cycles apart exclude K from 9 to 15 at two octets per frame.
     - minor
     - Marker decimation, every (decim + 1)-th marker.
     - Bench test=k9: K = 9 with decim 1 locks, and markers 8, 15 and 16 apart.
   * - DR-10
     - After a restart or a reset of one domain the buffer distance is arbitrary and the clamped proportional path recovers one sample per marker. After shift every flop holds scan data.
     - minor
     - Explicit acquisition from a marker's write position minus 256 with the outputs muted, all three resets asserted after shift, and rst_bb_n invalidating both banks and the log.
     - Bench test=open_loop (run restart) and test=resets (acquisition after each reset), and the block's check scan-function on the final netlist: random patterns shifted through all eight chains, the three resets from that state, then open- and closed-loop traffic checked against the model.
   * - R2-1
     - After a link reset, the first marker that acquires sets the read 256 samples behind a write pointer that has written only about 64, so some 192 stale samples leave with valid.
     - serious
     - Acquisition counts 20 steps of the coarse write pointer (at least 280 fresh samples) after the event before it takes a marker, and the outputs stay muted until then.
     - Bench test=resets and test=reset_sweep: the checker accepts only samples that the design took since the last link reset.
   * - R2-2
     - A foreign reset asserted asynchronously clears flops that feed running logic, so a coefficient write can be corrupted.
     - serious
     - Foreign resets act only as synchronized synchronous clears, held crossing data has no reset, and the edge history follows the synchronized toggle.
     - Bench test=reset_sweep: rst_ring_n at 80 steps across a coefficient write, the word read back old or new, never corrupt.
   * - R2-3
     - With decim 7 and K = 32 the write position reaches clk_bb every 256 cycles, so a stalled writer lets the buffer run empty and wrap unnoticed.
     - serious
     - link_rx sends a 5-bit Gray pointer of the write count divided by 16, synchronized in every cycle, and a coarse distance below 32 or above 464 mutes the outputs and restarts acquisition.
     - Bench test=starve: samples stop and clk_link stops, reads never reach unwritten data, the fill fault fires and acquisition follows.
   * - R2-4
     - A ring request outstanding when rst_bb_n falls is cleared at both ends and never answered.
     - serious
     - The ring node keeps an outstanding flag and the header, cleared only by rst_ring_n or the response, and answers once with RESET when it sees clk_bb in reset.
     - Bench test=reset_sweep: rst_bb_n at 80 steps across a request, exactly one response each (41 OK, 39 RESET).
   * - R3-1
     - At eight taps the four 256x64 coefficient macros span 3,198 of the core's 3,330 um, leaving 66 um at each end of the south edge for 17 DAC pins that need 180 um at a 10 um pitch.
     - moderate
     - The DAC groups take a 2.88 um pitch (six Metal2 tracks), 49 um a group, and the interface gives the pitch.
     - The floorplan check (pin groups, edge, order and pitch), run R02.
   * - RR-1
     - A spare scan flop with its clock, scan enable and scan input tied and on no chain fails the placement stage's unclocked-register check, the floorplan check's chain count and the scan shift and scan function checks.
     - serious
     - Spare flops are created after the first global placement and before scan stitching and the tree build, take their region's clock and their domain's reset, and join a tree and a chain with D tied.
     - The block's check-spares on the final layout, and the floorplan, scan shift and scan function checks of the release run.
   * - RR-2
     - A metal-only change cannot give a new flop a clock: leaves are clustered to the fanout limit of 8, and a tap one level up arrives about one buffer early, near the 2.0 ns floor.
     - serious
     - As RR-1: the spare flops are in the trees from the start, and a change only rewires D and Q.
     - checks/clock_tree.tcl (window, skew, gated share) and checks/clock_slew.tcl on the release run, with the spares counted.
   * - RR-3
     - A frozen-layout check that keeps base layers compares only cells and places, so an open, a DRC or antenna marker or an overloaded leaf at a spare passes it, and a flop inserted into a live net fails equivalence for an unrelated reason.
     - serious
     - The trial edit changes no function (an inverter pair in a live net, a spare flop's D moved to a live net) and is judged by a whole sign-off run of its own configuration with the specification's limits and a frozen table keeping base layers, pins and outline.
     - The spare trial, run R14.
   * - RR-4
     - A clean-checkout release run compares with the recorded figures of release 1.0, and spares of 1 to 2% of the cells move the area by about the record's 2% tolerance.
     - minor
     - The release build is recorded and its figures committed before the clean-checkout release run.
     - The release run's record check.
   * - RR-5
     - The scan function run drives the open loop far from the link rate with LOCK_THRESH at its reset value, so the lock rises and falls in its run, and its later STATUS read fails on bit 8, which it holds reserved.
     - serious
     - eco/lock_lost.patch covers every test that reads STATUS (bench, model, scan function run), and every own check of the change's layout runs the patched copy.
     - Run R17 (release 1.1's scan function bench failing on the change's layout with 0x0192), and the scan function check of the change in runs R18 and R19.
   * - RR-6
     - Run falls at edge A. The loop gate's enable is registered, so the loop clock passes edge A+1, where tracking falls, and stops. locked clears only at a later loop edge, so STATUS reads locked 1 with tracking 0 through the stop, and a flag set on a fall of locked would set at the restart or at a log read with run 0, with no lock acquired.
     - serious
     - STATUS bit 0 reads locked AND tracking, and lock_lost sets on a fall of that bit.
     - Bench test=stale_lock (stop, restart, a log read with run 0, a stop and restart before a read), which failed on release 1.1 in run R17, on the patched RTL and on the change's netlists.
   * - RR-7
     - A STATUS read is taken and clears lock_lost, then rst_ring_n drops its response, so the retry reads 0.
     - minor
     - Stated in the interface (Section 2.1) as for reacquired.
     - Bench test=lock_lost: rst_ring_n swept across a clearing STATUS read, with 14 of 32 steps taken and dropped, whose retries read 0.
   * - RR-8
     - runs/signoff.csv holds no row for the change's configuration, so its first whole run fails the record check.
     - minor
     - The change's figures are recorded (run R18) before the clean-checkout release run.
     - The release runs' record checks (runs R19 and R20).
   * - RR-9
     - The clock tree check derates the whole insertion delay, so a 0.1 ns margin at both edges leaves a nominal band of 0.265 ns, while release 1.1's tree spans 0.286 ns (2.143 ns at the capture memory to 2.429 ns), and a fixed 0.2 ns memory lead would leave the memories' registers 65 ps.
     - serious
     - The margin is 50 ps at both edges (2.158 to 2.524 ns nominal). The clk_bb root is trimmed on the global routes to centre the window, and the memory lead is sized from the read at 6.4 ns, the hold cells and the window (specification, Section 6.2).
     - The clock tree check's margins on the release 1.3 layout (runs R24, R25 and R27), and its failure on release 1.2's layout (run R24).
   * - RR-10
     - The new tests ran only through the patch's hunk of design.json, and the four planted faults edited the change's copy, which leaves main, so a register file reporting locked alone in bit 0, or letting a STATUS read win over a set, would pass a later sign-off.
     - serious
     - The whole patch is written in place, design.json included, and the four faults are edits of rtl/reg_file.sv in the block's configuration.
     - The faults check of the sign-off runs (runs R25 and R27), and the proof against release 1.2 (run R21).
   * - RR-11
     - Uncertainty and derates are absolute, so an in-clock path loses exactly 0.873 ns at 6.4 ns; the marker synchronizer to NCO index path keeps about +0.04 ns rather than missing, and moving every path within 0.9 ns would take in the SRAM reads, which pipelining cannot move.
     - minor
     - The binding list comes from a flow trial at 6.4 ns, and only paths that miss there are changed.
     - The 6.4 ns trial (run R23): no path misses, the worst is the elastic buffer read at +0.42 ns after the tree.
   * - RR-12
     - Window and coefficients must reach the multipliers together, so a two-cycle coefficient read moves the output by one edge, which the checker's 12 edges and the latency test hold fixed once the bench is frozen.
     - minor
     - The fallback is dropped. Read remedies are in the layout, and an RTL change that moves a cycle seen at the ports is made in release 1.3.
     - The 6.4 ns trial (run R23), which needs no such change.
   * - RR-13
     - The four-state and scan function runs fix 7.2727 ns, the four-state run's length is an absolute 2,000 ns, and the scan function run takes no +period_ns, so a faster grade would record scan runs that never ran at its clock.
     - minor
     - Both runs take clk_bb's period, derive clk_link from it, size their runs in cycles and print the period used.
     - Both runs and the whole bench at 7.2727 ns and at 6.4 ns (run R22).
   * - RR-14
     - The spare trial's configuration holds the block's limits alone, so a rerouted spare net is judged at 7.2727 ns, where the worst path keeps +1.32 ns, while the faster grade keeps about +0.44 ns; a metal change could pass the trial and break the 156.25 MHz grade.
     - serious
     - The trial, and every later metal-only change, is judged by two configurations, one per grade, each with its limits, design description, frozen table and recorded row.
     - The spare trial's two sign-off runs on the release 2.0 layout (run R29).
   * - RR-15
     - Before the bench was locked, sign-off ran only its lock, design and bench checks at 6.4 ns, not the gate-level runs, coverage or mutants, whose bar leaves a margin of one mutant.
     - serious
     - The grade's configuration runs every check of the bench on the new layout. Mutant 16 (the chan_q gate's enable stuck at 1) survives at 6.4 ns, because the one test that toggles both channels in tracking meets it on the harmless parity of the NCO's word advance at that period; it is listed as a weakness of the grade.
     - The grade's sign-off runs (runs R28 and R30), and the trace of mutant 16 (run R28).
   * - RR-16
     - The locked pending row ``*`` lets the project list any item of either configuration, so the block's grade could end open on the new layout while the plan says it stays signed off.
     - serious
     - A grade is released only by a run with the release bars, so no pending row stands for a released grade.
     - The clean-checkout release run of both configurations (run R30).
   * - RR-17
     - Sign-off reads periods, uncertainty, derates and port budgets but not the values of set_max_delay, so a crossing or reset bound left at 137.5 MHz in a shared source would bound the faster grade's crossings at the slower period, and the hand-off reset arcs would follow it.
     - moderate
     - One source for both grades, in which the grade chooses the periods and every crossing and reset bound is derived from its two clocks' periods. ``make check-grade-sdc`` compares the two grades' constraints as the timer reads them, and fails on any other difference or on a bound that is not derived.
     - ``make check-grade-sdc`` and ``make check-grade-sdc-fails`` (runs R28 and R30), and the grade's timing models.
   * - RR-18
     - 6.4 / 6.3981 is 1.000297, so 6.3981 ns is 297 ppm and not 300 ppm.
     - minor
     - The grade's limits, design description and constraints use 6.398 ns.
     - The grade's limits and ``make check-grade-design``.
   * - RR-19
     - Sign-off's design check allows no system task, translate_off or tool ifdef in the RTL, assertions aside. A checker under a simulation guard fails that check if design.json lists it, and runs in no bench if it does not, while a proof cannot stand in because every remedy changes what the macros see at their pins.
     - serious
     - Unguarded concurrent assertions in two checker modules, coef_checks and buffer_checks, which the units instantiate. They work from tags (valid and phase or word address) of every macro output and capture register and fail in the cycle that a channel takes a word whose tag differs from the one it needs. Power intent assertions hold the coef_a and coef_b gate enables and the macro read enables to the edges that need them. Synthesis removes both modules.
     - Every bench run on the RTL at both grades (runs R31 and R33). Each assertion is seen failing on a planted gating fault (``make check-assertions-fails``, ten cases, sign-off's mutant 25 among them). Corrected after release 2.1: the fix held that the assertions would run in sign-off's mutant runs. Sign-off's mutants are drawn in the RTL as its reader takes it, without assertions, and count as caught only when a bench run fails, so mutant 25 survived at both grades. Survivors are answered by checks at the outputs (RR-23 to RR-28, specification Section 17).
   * - RR-20
     - At 0 ppm channel I is switched off and on again 512 cycles later on the same word address. A read made only on an address change is skipped, and the first valid outputs use samples one lap old.
     - serious
     - Each buffer's held word has a valid bit, cleared whenever rd_en is low (which it is for the four drain edges before the channel's gate closes), on rst_bb_n and while scan_en is 1. A read is made when the bit is clear, when the word address changes, or while scan_en is 1.
     - eb_word_current and eb_held_word_kept in every bench run, and ``make power-events``, which sweeps the off time over 1 to 3 laps and -2 to +2 cycles for I, Q and both, and compares every output with release 2.0.
   * - RR-21
     - read_en_a, read_en_b and the coefficient gate enables are registers of reg_file, beside STATUS.locked and the sticky lock_lost. A proof limited to the units that do not change drops reg_file, and a proof against release 2.0 at the outputs fails on those enables by design.
     - moderate
     - The proof against release 1.2 stays register by register. The enables that change are cut alike in both designs, and the new registers that feed only them are left out, both listed by name in checks/release21_cuts.txt. The new enable logic sits in the units that own the macros, so reg_file keeps every register and gains two outputs.
     - ``make equivalence-release`` (4,158 registers paired) and its two failing twins (runs R31 and R33).
   * - RR-22
     - The workload starts with the frequency word at 0, so for a part of its power window that depends on the seed and the period the phase index does not move, and the savings at the two grades are not strictly comparable.
     - minor
     - The saving is claimed for the workload alone, with the coefficient and buffer reads per 1,000 cycles beside each power figure. No claim is made for other drifts.
     - The power tables of run R31 (``make power-breakdown``).
   * - RR-23
     - A continuity rule that lets the phase move only forward, one index at a time, rejects every proportional correction: at a marker slip the error moves by 256 and the phase by about 35 steps in one cycle, against the drift when the error has the other sign, and test=latency needs such steps.
     - serious
     - The scoreboard carries every NCO and loop state from the acquisition, each moving by its frequency word in an ordinary cycle and by its modelled correction in the cycle after an update, through muted and off cycles, and restarts only at an acquisition and rst_bb_n.
     - Every closed-loop run of the bench at both grades and over the sweep of 6.10 to 7.40 ns (run R34), and four planted faults failing the check, mutant 25 among them (``make bench-checks-fails``).
   * - RR-24
     - The bench has twelve runs, the most that sign-off allows. A thirteenth fails the design check, and folding tests into test=bank_swap's entry renames it and drops its watchdog to the short limit.
     - serious
     - New tests join existing entries as comma-separated names (track_plus,switch; latency,swap_track; k9,events), test=workload stays alone, and the watchdog adds the limits of the tests that an entry names.
     - Sign-off's design and bench checks at both grades (run R35).
   * - RR-25
     - A scan_en pulse in the main bench with test_mode low shifts every chain of the final netlist, so it passes on the RTL and fails in sign-off's gate-level runs.
     - serious
     - The scan_en event stays in the power-event bench. The main bench takes the other events (laps, swaps and rst_bb_n on an unchanged phase, a host read with run low).
     - Sign-off's gate-level runs on both netlists at both grades (run R35).
   * - RR-26
     - After a silence the design relocks in 8 to 19 used markers, the silence grows in clk_bb cycles at shorter periods, and one STATUS read resolves up to three markers, so a poll bounded at the interface's 8 fails the released RTL.
     - moderate
     - The specification states a relock bound of 26 used markers after the markers return, from the sweep's worst read of 23, and 8 as the least. The bench polls STATUS from the return.
     - The relock check over the sweep (9 to 23 used markers) and a planted lock after four markers failing it.
   * - RR-27
     - A channel's valid waits for four word advances, so its first valid output moves by one cycle with the parity of the word advance and by another where a carry falls inside the fill. A fixed count fails the correct design on the parity that a switch test needs.
     - moderate
     - The specification states the first valid output at j + 12, j the fourth edge at or after the write's edge A at which the index enters a new word, and the bench takes j from the narrowed index.
     - test=switch at both parities for I, Q and both at both grades and over the sweep, and mutant 16 failing it at both grades.
   * - RR-28
     - One random generator draws everything, the link data included, so a coefficient set drawn from it changes the workload's link data, activity and power.
     - minor
     - The sets that tell phases apart come from a formula in the bench and draw nothing from the random source.
     - test=workload's figures and power equal to release 2.1's (run R35).
   * - RR-29
     - The channel's window is full after TAPS/2 word advances (three at six taps, four at eight), while the specification put the first valid output after the fourth and the bench counted four, so every switch of test=track_plus,switch fails at six taps by one word advance.
     - serious
     - The specification and the interface state the first valid output at the (TAPS/2)-th word advance, and the bench derives its count from the tap count.
     - test=track_plus,switch at six taps on both parities (run R36), and at eight taps with logs equal to release 2.2's (run R36).
   * - RR-30
     - The coefficient store fixed a 128-bit word, four 16-bit slots, a 64-bit mask and the 256x64 wrapper, and took the upper macro from tap bit 2, so at six taps a write to tap 3 went to a fourth slot of the lower macro, which a 48-bit macro does not have.
     - serious
     - Slot, mask and word widths follow TAPS/2, a tap's macro is tap / (TAPS/2) and its slot tap mod (TAPS/2), and the part's include file picks the wrapper. Every eight-tap instance path and the texts that the planted faults and the cut list match are kept.
     - The host load and read-back tests at six taps (run R36). At eight taps synthesis gives release 2.2's netlist bit for bit and the flow its final DEF (md5 20a5188c, run R37), and the proof against release 1.2 passes with the same cuts.
   * - RR-31
     - The only top was dimity_asrc, named in the synthesis script and every bench, so a description with top dimity_asrc_t6 found no module, and keeping dimity_asrc would give six-tap views under the eight-tap name.
     - serious
     - The define DIMITY_ASRC_T6 names the top through the part's include file, which keeps every instance path, so constraints, crossings and faults are shared (specification, Section 18.2).
     - Sign-off's design check of dimity_asrc_t6 and the hand-off checks of its views (runs R37 and R38).
   * - RR-32
     - Every simulator log ends with the finish location and run time, so any edit changes the eight-tap logs, and a bench with its phase bar loosened from 95% to 50% prints the same lines and passes.
     - serious
     - The rewrite is judged at eight taps by the planted faults failing as in run R35, both mutant draws catching at least what they caught there, logs equal with the closing lines dropped, and every changed check line listed. The bench and every case file return to the lock when release 3.0 lands, and CI gains the six-tap coverage and mutants.
     - ``make bench-checks-fails`` at both tap counts, both eight-tap draws and the log comparison (run R36).
   * - RR-33
     - The spare placement stopped unless its lattice gave exactly 32 groups, and the spare check held 32, while the six-tap core gives fewer.
     - serious
     - The group count comes from the part's settings and the same lattice, in the flow and in the check (29 on the six-tap core), and the reach is measured again.
     - The spare check of dimity_asrc_t6 (29 groups, worst reach 164.1 um, run R37) and its flow through placement in CI.
   * - RR-34
     - The floorplan and its check found the coefficient macros by the 256x64 master, the hand-off checks compared the abstract with release 1.2's and the pins with the eight-tap table, and only the 256x64 had the kit's Liberty.
     - moderate
     - The coefficient master, counts and figures come from the part's settings, the comparisons with release 1.2 stay with the eight-tap levels, the six-tap part has its own pin table, and the 256x48 gets the kit's Liberty.
     - The floorplan check and the hand-off checks of dimity_asrc_t6 (runs R37 and R38).
   * - RR-35
     - Both parts read 0xA5C0 at ID, and an eight-tap loader writing 2,048 words by auto-advance into the six-tap part gets OK for every word while the seventh lands in phase 1 and the last 512 overwrite phases 0 to 85.
     - moderate
     - The six-tap part reads 0xA5C6, the eight-tap block keeps 0xA5C0, and the interface tells loaders to read ID first.
     - The register test of the ID at each tap count (run R36).
   * - RR-36
     - The requirements hold one design at full size with no reduced stand-in or comparison, and the plan's purpose read as a trial of the flow's settings.
     - moderate
     - The six-tap part is the product at the requirements' planned tap count with their named macros, built from the same sources, and no figure is offered as a comparison.
     - README and specification, Section 18.

2 Reset Coverage
================

The fix of DR-3 rests on the reset rules of the specification (Section 2.3)
and the interface (Sections 1.4 and 2.2). Table 2 names, for each reset
case that the requirements ask to be tested, the bench run that covers it.
Every reset pulse is 160 ns long, the specified minimum, unless the case
says otherwise.

.. list-table:: Table 2. Reset cases
   :header-rows: 1
   :widths: 22 26 26 26

   * - Case
     - rst_bb_n
     - rst_link_n
     - rst_ring_n
   * - Alone in traffic
     - test=resets (tracking, with a request ending at the release), test=reset_sweep (16 offsets after a marker, 80 steps across a request), test=starve (link stopped, STATUS.link_active)
     - test=resets (tracking), test=reset_sweep (16 offsets after a marker)
     - test=resets (inside a request frame with the DAC streaming), test=reset_sweep (80 steps across a coefficient write)
   * - Access in the first cycle after the reset ends
     - test=ring (clk_bb leaving reset at each clk_bb edge from seven before to two after a request's last byte, answered RESET or accepted as Section 2.2 states), test=starve (STATUS at the earliest access)
     - test=resets (samples presented from the first edge after release, only those from the third written)
     - test=resets (a request from the first edge is dropped, one from the third is taken)
   * - Alone from a random start
     - test=resets (after rst_ring_n and rst_link_n)
     - test=resets (after rst_ring_n)
     - test=resets (first of the three)
   * - Together from a random start
     - test=reset_sweep (all three overlapping at the start, rst_bb_n released first and the others held longer, rst_ring_n last, then every register at its reset value), test=resets (all three, and with rst_link_n, in traffic)
     - as for rst_bb_n
     - as for rst_bb_n
   * - Each cycle of the ring handshake
     - test=reset_sweep (80 clk_bb steps across a register write)
     - no part in it
     - test=reset_sweep (80 clk_bb steps across a coefficient write)
   * - Each cycle of a memory access
     - test=reset_sweep (80 clk_bb steps each across a coefficient write and a coefficient read of the standby bank), test=log (80 steps each across a LOG_DATA_HI and a LOG_DATA_LO read), each answered once, the word old or new and new where answered OK, the next tap unchanged, then the cleared registers and the kept word read
     - no part in it
     - test=reset_sweep (the coefficient write above, the word old or new)
   * - Each cycle of the marker transfer
     - test=reset_sweep (16 clk_bb offsets after a marker)
     - test=reset_sweep (16 clk_bb offsets after a marker)
     - no part in it
   * - Each cycle of a coarse pointer step
     - test=reset_sweep (the same 16 offsets, one per cycle of a 16-sample step)
     - test=reset_sweep (the same 16 offsets)
     - no part in it
   * - With its own clock stopped
     - test=resets (DAC outputs cleared at once in traffic), test=ring (test_mode at 1, a request taken after the release)
     - test=starve (clk_link stopped in traffic), test=ring (clk_link stopped, the write counter cleared at once and, seen through FILL, the third edge after the release writing first, or the first edge with test_mode at 1)
     - test=ring (test_mode at 1, ring_out cleared at once and the held byte dropped)

The sweep of rst_bb_n across a coefficient write showed that a write
answered RESET can still have written its word (14 of 49 such answers in
test=reset_sweep), because clk_bb can finish the write before the ring
node sees the reset. The interface states this (Section 2.1), and what
a read returns after rst_bb_n, which clears no memory (Section 1.4). After power-up the three
resets must overlap (interface, Section 1.4). test=reset_sweep releases
rst_bb_n first within that rule. test=resets applies them one after
another, outside it but safely, because rst_bb_n comes last and the ring
node has left its start state by then.

The following is not covered. A random start exists only at time zero, so
a reset later in a run always starts from a state that the design reached
itself. The RTL has no scan chains through which the bench could load
one, and only the check scan-function on the final netlist starts the
resets from shifted state. The sweeps move in whole clk_bb cycles, and the
simulator has no metastability, so the sampling uncertainty of each
synchronizer, and a reset that falls inside a memory's setup window, are
taken from the rules and not exercised.
