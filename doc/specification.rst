.. ====================================================================
.. specification.rst
.. Function, clocking and floorplan of Dimity-ASRC
.. ====================================================================

=============================
Dimity-ASRC Specification
=============================

Release 3.0, commit a0d88f1 (Section 13): the eight-tap block in two
speed grades on one layout (Section 15) and the six-tap part (Section 18)

1 Design
========

Dimity-ASRC is the JESD204B sample-rate tracker and polyphase resampler of
a satellite DAC interface chip, in IHP SG13G2. It takes two lanes of 16-bit
samples from the link layer on clk_link and delivers one I and one Q sample
in every clk_bb cycle to the dual 16-bit DAC core. clk_link runs at
clk_bb's rate within 300 ppm and has no fixed phase to it. One layout is
sold in two speed grades, with clk_bb at 137.5 MHz or at 156.25 MHz
(Section 15).

Each lane is written into an elastic buffer of 512 samples on clk_link and
read on clk_bb by a 256-phase polyphase filter of TAPS taps per phase. A 32-bit numerically
controlled oscillator (NCO) sets the read position. A phase detector
measures the distance between the write position at each multiframe marker
and the read position, and a proportional-plus-integral loop filter steers
the NCO so that each buffer stays half full. Control and status ride the
chip's register ring on clk_ring. Ports, frames and registers are given in
the interface specification.

The design is built in two parts from the same RTL. The eight-tap block,
``dimity_asrc``, has TAPS at 8 and is sold at both speed grades. The
six-tap part, ``dimity_asrc_t6``, has TAPS at 6, the requirements'
planned tap count with their 256x48 coefficient macros, and is sold at
137.5 MHz (Section 18). Each part is one flat level with seven SRAM
macros, a 5:1 strip between the link layer to the north and the DAC core
to the south. Where this specification gives a figure of the layout
without naming the part, it is the eight-tap block's.

1.1 Units
---------

Table 1 lists the units with their clock and clk_bb region.

Table 1. Units

================== ================ ===========================================
Instance           Clock, region    Function
================== ================ ===========================================
u_link_rx          clk_link         lane registers, write counter, marker
                                    capture and decimation, coarse pointer
u_eb0, u_eb1       clk_link, chan   2P 256x32 buffer, write side, read side
u_phase_det        loop             held position, phase error
u_loop_filter      loop             gains, integrator, clamps
u_nco              loop             phase, index, carry, acquisition
u_lock             loop             lock detection, 256x32 capture log
u_coef             coef_a, coef_b   two banks of two 1P 256x64 (256x48 at six
                                    taps), readout, bank gate enables
u_chan_i, u_chan_q chan_i, chan_q   window, multipliers, adder tree
u_ring             clk_ring         ring framing and request handshake
u_regs             clk_bb, free     registers, channel and loop gate enables,
                                    host access
================== ================ ===========================================

2 Clocks, Modes and Resets
==========================

2.1 Clocks
----------

The three functional clocks are asynchronous to each other. clk_bb must
not stop while run is 1. Table 2 gives the clocks that the constraints
use at each speed grade.

Table 2. Clocks

========= ========================== =========== =========== ==============================
Clock     Port                       137.5 MHz   156.25 MHz  Notes
========= ========================== =========== =========== ==============================
clk_bb    clk_bb                     7.2727 ns   6.4 ns      main clock, jitter-cleaner PLL
clk_link  clk_link                   7.2705 ns   6.398 ns    clk_bb's rate + 300 ppm, from
                                                             the PHY
clk_ring  clk_ring                   40 ns       40 ns       register ring
scan_clk  clk_bb, clk_link, clk_ring 20 ns       20 ns       shift mode only
========= ========================== =========== =========== ==============================

Every clock has 0.22 ns of setup and 0.05 ns of hold uncertainty in both
modes, and timing uses 5% derates on cells and nets, early and late.

2.2 Modes
---------

In func, scan_en and test_mode are 0. In shift, both are 1 and the chip's
test controller drives one 50 MHz clock into all three clock ports. The
block has no clock mux.

2.3 Resets
----------

Each domain has its own active-low reset. Assertion is asynchronous and
release passes a two-stage reset synchronizer of the same domain. The logic
of a domain leaves reset at the second rising edge of its clock after the
reset input rises, provided it rises at least 1 ns before the first. A
transfer presented at the third edge or later is accepted, and one at the
first or second edge is ignored.

Table 3 gives what a reset of one domain alone does.

Table 3. Reset of one domain

=========== ===================================================================
Reset       Effect
=========== ===================================================================
rst_bb_n    All clk_bb logic returns to its reset state: registers as in the
            interface specification, run 0, both banks invalid, bank A live,
            log empty, NCO cleared, outputs at valid 0 and data 0. The ring
            node answers RESET while it sees clk_bb in reset, and answers an
            outstanding request once. The link side keeps writing. The first
            marker after release is discarded or used, which is free.
rst_link_n  Writing stops and the write counter, marker decimation and coarse
            pointer clear. clk_bb sees the link in reset, mutes both outputs
            and returns to acquisition, which restarts its count of fresh
            samples. Registers and coefficients are kept. The first marker
            after release is discarded.
rst_ring_n  The ring node drops any frame in progress and any outstanding
            request without a response. The clk_bb end of the request
            handshake clears. An access that clk_bb has already started
            completes with stable data. Registers are kept.
=========== ===================================================================

A domain learns of another domain's reset only through a two-stage
synchronizer of its own, whose output acts as a synchronous clear of that
domain's end of the handshake. No flop of a running domain is cleared
asynchronously by another domain's reset. The registers that hold data
across a crossing (ring request address and data, response data, the held
Gray position) have no reset, so their contents stay stable while the
foreign end samples them. A request is recognized only as an edge of the
synchronized toggle while the foreign domain is seen out of reset, and the
edge history takes the synchronized toggle's value whenever the foreign
domain is seen in reset, so a cleared toggle never looks like a new request.

The minimum length of each reset pulse is 160 ns (four clk_ring periods,
22 clk_bb periods at 137.5 MHz and 25 at 156.25 MHz), alone or together
with the others. It covers the
two-stage synchronizer of the slowest clock that must see the reset, with
one cycle of sampling uncertainty and one of margin. With test_mode at 1 the
synchronizers are bypassed by a kit mux, so the resets follow the ports. All
three resets must be asserted after shift before functional use.

3 Datapath
==========

3.1 Numbers
-----------

Samples and coefficients are 16-bit two's complement. A coefficient c
stands for c / 32768. The NCO phase is a 32-bit unsigned fraction of a
sample. The phase error e is an 18-bit two's complement number in units of
1/256 sample.

3.2 NCO
-------

The NCO holds a 9-bit read index I, a 32-bit phase P and a 32-bit signed
step S. At each clk_bb edge while the read side runs::

    sum   = P + S                (34-bit signed, P zero-extended)
    P'    = sum mod 2^32
    carry = floor(sum / 2^32)    (-1, 0 or +1)
    I'    = (I + 1 + carry) mod 512

So the window moves by 0, 1 or 2 samples in each cycle. S is F, the
frequency word, in every cycle but one: in the cycle after a loop update S
is F + C, where C is the proportional correction, for that cycle alone. The
clamps of Section 4.3 keep abs(S) below 2^32, so one carry suffices. In open
loop (CONTROL.loop_open) S is FREQ_INIT in every cycle. In open loop F is
FREQ_INIT, and closing the loop starts from it.

3.3 Filter
----------

The output for index I and phase P is, with p = P[31:24] and x[n] the n-th
sample written to the lane's buffer::

    acc = sum over k = 0..TAPS-1 of x[(I + k) mod 512] * c[p][k]
    y   = saturate16((acc + 2^14) >> 15)

acc is exact (35 bits). The shift is arithmetic, so rounding is half up,
and saturate16 limits y to -32768..32767. The I and Q channels use the same
index, phase and coefficients.

3.4 Latency
-----------

The DAC output at clk_bb edge t + 12 is the filter output for the I and P
loaded into the NCO at edge t. A step loaded at edge E is added into P at
edge E + 1. Both channels have the same latency, so I and Q samples that
leave together belong to the same read position.

3.5 Window and buffer reads
---------------------------

A buffer word holds two samples: x[2w] in bits 15:0 and x[2w+1] in bits
31:16. The write side writes one half of a word per sample through the
macro's bit mask, at address (W / 2) mod 256, where W is the write count.
The read side reads at most one word per cycle, which supplies two samples,
and refills its window ahead of the index so that the filter never waits.
A word is read once and held at the macro output while the window stays
on it (Section 16.2).
The index and carry reach each channel through transit registers on the
free clk_bb (no logic, a full cycle), so the path across half the strip
has a whole period.

3.6 Channel switches
--------------------

A channel is switched by a CONTROL write, taken at clk_bb edge A
(interface specification, Section 2.2). Switched off, the channel gives
its last valid output at edge A and none from edge A + 1. Switched on
while the NCO tracks, its window refills from the words that the index
enters from edge A on. Call j the (TAPS/2)-th edge at or after A (the
fourth at eight taps, the third at six) at which the index loaded into
the NCO lies in another buffer word than the one
loaded at the edge before (words counted from the write counter's
start, so an index steps into a new word every second cycle at lock, in
no cycle of a carry of -1 and in every cycle of a carry of +1). The
channel's first valid output then leaves at edge j + 12, the latency of
Section 3.4. Two channels switched by one write become valid together.

4 Loop
======

4.1 Markers
-----------

link_rx counts markers and uses every (decim + 1)-th. After rst_link_n the
(decim + 1)-th marker is the first used one. A marker that would be
used but arrives within 15 clk_link cycles of the previous used marker is
ignored and not counted, so used markers are at least 16 clk_link cycles
apart. A marker that the 15-cycle rule ignores stays due, so the next
marker is used. After a change of decim the phase is free. At a used marker the write position W_m (the buffer index of the
sample written with the marker) is held in Gray code and a toggle flips.
clk_bb detects the toggle's edge after a two-stage synchronizer and takes the
held position, which cannot change for 16 clk_link cycles. The first used
marker after rst_link_n is discarded, and after rst_bb_n it may be.
rst_ring_n discards none.

The toggle flips at the clk_link edge after the one that samples the
marker. The held position is taken at the third clk_bb edge after the
flip (two synchronizer stages and the edge detector), or at the fourth
where the flip and a clk_bb edge fall so close that the first stage
misses it.

A multiframe of K frames at two octets per frame spaces markers by K clk_link
cycles. K from 9 to 15 therefore needs decim 1 (every second marker).

4.2 Phase error
---------------

At the clk_bb edge that takes the held position, with the NCO at the index
I and phase P loaded at the edge before::

    d = (W_m - I) mod 512
    e = (d - 256) * 256 - P[31:24]

A positive e means that the writer is ahead and the read must speed up.
The distance at lock is therefore 256 samples at the detector, and the
true distance is a few samples more, because the held position is older
than the index that it meets.

4.3 Loop filter
---------------

The loop filter follows the carrier loop of the parallel PSK demodulator
thesis (Section 4.2.7 and its demodulator listing): the phase error gives a
one-time phase correction through the proportional gain, and moves the
frequency word through the integral gain between a minimum and a maximum.
With KP and KI read as unsigned integers::

    C  = clamp((e * KP) * 2^8, -(2^31 - 1), 2^31 - 1)
    F' = clamp(F + e * KI, max(FMIN, -2^30), min(FMAX, 2^30))

On entry to tracking F is FREQ_INIT. Each used marker in tracking with the
loop closed updates F and applies C once. Where the held position is
taken at edge h, the products use KP and KI as they stand after edge
h + 1, F' and C are loaded at edge h + 4, the step S = F' + C at edge
h + 5, and S is added into P at edge h + 6 (Section 3.2). A loop_open
write taken at edge h + 3 or earlier cancels the update of a marker taken
at h, and one taken later leaves it whole. Where the lower limit exceeds
the upper, F' is the lower limit.

4.4 Marker-to-step latency
--------------------------

A marker at the port reaches the NCO step within 12 clk_bb cycles, counted
from the clk_link edge that samples link_marker to the clk_bb edge that
loads the new step. Table 4 gives the planned count.

Table 4. Marker-to-step latency

========================================================== ======
Step                                                       Cycles
========================================================== ======
write position held in Gray code, toggle flips             1
toggle synchronizer with the sampling uncertainty          3
edge detection, held position taken                        1
phase error                                                1
KP and KI products                                         2
integrator, clamps and phase correction                    1
NCO step register                                          1
Total (limit 12)                                           10
========================================================== ======

4.5 Acquisition and fill monitor
--------------------------------

link_rx also sends the write count divided by 16 as a 5-bit Gray pointer,
which clk_bb synchronizes in every cycle. From it clk_bb keeps the coarse
distance D = (16 * Wc - I) mod 512, which is never more than the true
distance and lags it by at most 16 samples plus the crossing.

The read side is in one of three states. In idle (run 0) the outputs are
muted. In acquisition the outputs are muted and clk_bb counts steps of the
coarse pointer since the event that started acquisition (run rising, a
link reset seen, or a fill fault). Once 20 steps are counted (at least 280
samples written after the event), the next used marker sets I = W_m - 256
and P = 0, F to FREQ_INIT, and the state to tracking. The marker that
acquires is not used by the loop. In tracking each channel refills its
window and flushes its pipeline with valid at 0, then raises valid.

Where the acquiring marker's held position is taken at edge h, at edge h
the NCO loads the position one step after I = W_m - 256, P = 0. After
acquisition at edge h each enabled channel gives its first valid output at
j + 12, with j counted as in Section 3.6 from edge h + 1. A channel
switched on at the edge that takes the acquiring marker becomes valid as
after acquisition. F follows FREQ_INIT at every edge of the loop clock
outside tracking, so with run at 0 it changes only during a LOG_DATA_HI
read. The NCO holds in idle and runs during acquisition.

A fill fault is D < 32 or D > 464 in tracking. It mutes both outputs, sets
STATUS.reacquired and restarts acquisition, so reads never reach a word that
is being written, and a buffer that stops filling (link_valid low or
clk_link stopped) is caught before it runs empty. A fill fault, a link
reset or run falling mutes both outputs within 8 clk_bb edges, and the
samples still in the pipeline are dropped.

4.6 Lock monitor
----------------

The monitor's locked bit rises after 8 used markers in a row with abs(e) at
most LOCK_THRESH, and falls on a larger error, on leaving tracking, or when
no used marker arrives for 4096 clk_bb cycles. It is registered in the loop
region, whose clock stops one edge after run falls, so the bit can stay set
through a stop. STATUS.locked therefore reads the bit only while the NCO is
tracking. Because a loss and its relock can both fall between two ring
accesses, STATUS.lock_lost keeps a record of each fall of STATUS.locked
until a STATUS read returns it (Section 14). The log and both
bits are described in the interface specification.

After a silence that drops the lock, the bit rises again at the eighth
used marker after the markers return at the earliest. How much later
depends on how far the writer drifted against the held frequency word
during the silence and where that word stood in its slip cycle. At 300
ppm, with markers 32 samples apart and a silence of a few thousand
cycles, the bench's sweep over clk_bb periods of 6.10 to 7.40 ns and
four seeds saw STATUS.locked read 1 between 9 and 23 used markers after
the return at eight taps and between 9 and 22 at six (runs R34 and R36),
counted at the first STATUS read that showed it, so one read's
resolution (up to three markers) is included. With KP 0x2345, KI 0x0467,
LOCK_THRESH 0x180 and markers 32 samples apart the relock bound is 26 used
markers, so a host that polls STATUS from the return reads locked by then.
Lower gains relock later.

5 Memories
==========

Table 5 lists the memories of the eight-tap block. The six-tap part has
RM_IHPSG13_1P_256x48_c2_bm_bist in place of each 256x64, holding taps
0-2 and 3-5, with the kit's Liberty as at eight taps.

Table 5. Memories

============================= ================================= ======================
Instance                      Macro                             Contents
============================= ================================= ======================
u_eb0, u_eb1 / u_ram          RM_IHPSG13_2P_256x32_c2_bm_bist   512 samples of a lane
u_coef / u_coef_a0, u_coef_a1 RM_IHPSG13_1P_256x64_c2_bm_bist   bank A, taps 0-3, 4-7
u_coef / u_coef_b0, u_coef_b1 RM_IHPSG13_1P_256x64_c2_bm_bist   bank B, taps 0-3, 4-7
u_lock / u_capture            RM_IHPSG13_1P_256x32_c2_bm_bist   phase error log
============================= ================================= ======================

Each macro sits behind a wrapper that ties A_DLY and B_DLY to 1, holds the
BIST inputs inactive, and holds the macro disabled while scan_en is 1. With
S = TAPS/2 taps in each macro, tap k of phase p lies in bits
16(k mod S) + 15 .. 16(k mod S) of word p of the first macro of its bank
for k < S and of the second for k >= S. The host
writes one coefficient at a time through the bit mask. The read access takes
5.4 ns at the slow corner, so each macro output is captured by registers at
its pins.

The live bank is read at the phase p of the NCO whenever p steps or the
word at its capture registers may have changed, and holds its word
otherwise (Section 16.1). The word of 16 x TAPS bits (128 or 96) is
selected by bank, carried by one transit register toward each channel,
and registered in the channel before the multipliers.

A swap opens the incoming bank's clock gate and starts it reading the same
phase addresses. Three cycles later the bank select changes at the address
stage and travels with the address down the pipeline, so the data select
follows when the first word read under it arrives. The outgoing bank's gate
closes after that. A host access to the standby bank or to the log opens
its region's gate, and the macro access is issued one cycle after the
enable. A log write and a host read in the same cycle are served in that
order, the read one cycle later. rst_bb_n invalidates both banks and empties
the log, because its asynchronous assertion can fall inside a macro's
setup and hold window.

The buffer's two ports have no collision logic. The fill monitor keeps the
read at least 32 samples from the write.

6 Clock Structure
=================

6.1 Regions and gates
---------------------

Each clk_bb region has its own clock gate (sg13g2_slgcp_1, behind the
wrapper ``clock_gate``) at a tap of the trunk. Table 6 gives the regions.

Table 6. clk_bb regions

====== =========== ==================================================== ========================================
Region Gate        Contents                                             Enable
====== =========== ==================================================== ========================================
chan_i u_cg_chan_i buffer read side, window, coefficient and filter      run and chan_i_en, with a drain of
                   registers, DAC I outputs                              4 cycles after either falls
chan_q u_cg_chan_q the same for Q                                       run and chan_q_en, with the same drain
coef_a u_cg_coef_a coef_a0, coef_a1 and their capture registers         the three edges of a fetch of bank A,
                                                                        swap pending, or host access to bank A
coef_b u_cg_coef_b coef_b0, coef_b1 and their capture registers         the same for bank B
loop   u_cg_loop   phase detector, loop filter, NCO, lock monitor, log  run, or host access to the log
====== =========== ==================================================== ========================================

The register file, the synchronizers, the NCO transit registers, the
gate-enable registers, the coefficient store's bank-select and host-done
stages, the coarse-pointer history and the marker edge history run on the
free clock, at most 15% of the clk_bb flops. Each enable is registered next to its gate, because the gate's clock
arrives about 1 ns before the leaves' clock. SCE of every gate is driven by
scan_en, so all gates are open in shift.

A channel that is disabled clears its outputs (valid 0, data 0) before its
gate closes. A channel that is enabled loads its read address from the
transported index, refills its window and flushes its pipeline with valid
at 0, so I and Q stay aligned. Both enables sit in CONTROL, so they can
change in the same cycle.

6.2 Trunk and insertion delay
-----------------------------

clk_bb enters at the middle of the west edge. A buffered trunk runs along
the middle of the cell band to the centre of the strip and splits there
into equal west and east branches. The five regional gates sit at trunk
taps, and the local trees are built below them. Taps nearer the centre than
the channel taps are padded so that every gate's clock pin sees the same
arrival.

The insertion delay of clk_bb is 2.0 to 2.7 ns at every flop and macro
clock pin, judged at the slow corner on that corner's own extraction
(the platform's rules with every capacitance 1.12 times nominal, as
sign-off takes it), with the late derate against 2.7 ns and the early
derate against 2.0 ns. Every pin keeps a margin of at least 50 ps to
both edges, so that a later grade or an ECO can move the tree a little
without leaving the window. With the derates applied to the whole
insertion delay, a margin m bounds the nominal arrivals to
(2.0 + m) / 0.95 through (2.7 - m) / 1.05, which is 2.158 to 2.524 ns
for 50 ps. The skew within each domain is the latest late arrival less
the earliest early one on the same extraction, at most 0.6 ns, which the
margins alone keep for clk_bb. Registers on port paths stay within
300 ps of their mean (500 ps with macros).

The memories' clock pins lead their capture registers by 0.2 ns nominal.
The lead helps both the read, whose access of 5.2 to 5.6 ns at the slow
corner is the longest path of the block, and the hold of the macro
inputs (about 1.05 ns at the slow corner), and it widens the span that
must fit inside the window. It is sized at 6.4 ns, the period of the
faster grade, from the read, the hold repair and the window. Table 7
gives the three leads that were built from the same RTL and constraints
for release 2.0 (run R28). A lead of 0.15 ns costs 0.15 ns of read slack,
and one of 0.25 ns gains nothing on the read, halves the hold slack at
the fast corner and takes the latest pin to within 46 ps of 2.7 ns, so
0.2 ns is kept. Release 1.3's builds at 0.15, 0.20 and 0.23 ns gave the
same choice (run R24).

Table 7. Memory lead at 6.4 ns (run R28)

========== ================= ============ ============ ================== ==========
Lead (ns)  Buffer read       Hold, fast   Hold cells   Margins (ps)       Window
========== ================= ============ ============ ================== ==========
0.15       +0.313 ns         +0.071 ns    229          155 and 119        met
0.20       +0.460 ns         +0.095 ns    246          73 and 79          met
0.25       +0.463 ns         +0.032 ns    172          82 and 46          missed
========== ================= ============ ============ ================== ==========

The slacks are the flow's own, on its final extraction, with the 6.4 ns
constraints. The margins are those of the clock tree check on the same
extraction, and the hold cells those of the clock tree stage. Sign-off
gives the 0.2 ns layout +0.465 ns on the buffer read at 6.4 ns.

The clock tree stage estimates the wires of the slow corner with the
same 1.12 on their capacitance. It pads the quicker regions' taps so
that every region's registers share one mean arrival, and adds root
delay in whole buffers of about 0.12 ns up to 2.30 ns, a buffer below
the 2.44 ns mean that centres the window, since the routes come out
later than the placement estimates. On the global routes the window is
measured as the clock tree check judges it, and the root takes the
delay that leaves equal margins at both edges: whole root buffers
first, which clk_link and clk_ring take as well, then the size of the
root's last buffer, which drives the trunk's first one.

The ECO stage measures the window again on the slow corner's
extraction, made by OpenROAD from the routed DEF as sign-off makes it.
Where a margin is under 60 ps, the latest region gives up one pad buffer
at its tap, and else the earliest region takes one, while the regions'
means spread by more than three quarters of a pad's delay (about
0.11 ns), because neither estimate ranks the regions as the extraction
does. The last two root buffers then take the sizes that centre the
window predicted from those moves, and the changed clock nets are
routed again. The integration notes give the windows of the final
layouts (Tables 7 and 15).

The trees below the taps are built without the memories' clock pins.
Each memory clock pin then joins its tree through a buffer of its own,
placed one level above the register leaf nearest to the pin, and moves up
one level at a time until it leads its registers by the planned 0.2 ns.
A memory given a leaf of its own by the tree builder would leave that leaf
without a load once it moved up, so no tree buffer or inverter of the
block drives nothing.

clk_link enters at the centre of the north edge and its tree reaches both
buffers' write sides. clk_ring enters at the east edge and clocks only the
ring node. Both trees are built to the same mean as clk_bb and take the
same root buffers of the trim, because in shift the three trees carry
one clock and their paths and port registers are timed against each
other. clk_link's insertion delay is at most 2.7 ns.

7 Floorplan
===========

The die is a 5:1 strip. Table 8 places the macros.

Table 8. Macro placement

====================== ================================================= ===========
Macros                 Place                                             Orientation
====================== ================================================= ===========
eb0                    north-west corner, flush with the north edge      R0
eb1                    north-east corner, flush with the north edge      R0
capture                north edge, west of centre                        R0
coef_a0 .. coef_b1     one row flush with the south edge, centred,       MX
                       20 um apart
====================== ================================================= ===========

All macro pins face the cell band between the two rows. The macros block
Metal1 to Metal4, so vertical routes pass only between them. The trunk runs
in a channel along the middle of the band that crosses no macro. The I
channel fills the west end of the band, the Q channel the east end, and the
loop, the coefficient readout and the lock monitor the centre. The register
file and the ring node are left to the placer, which puts them in the
centre beside the loop and the coefficient store that they control
(x = 1,548 to 1,995 um). The ring ports have 20 ns budgets each way, so the
1.3 mm from the east edge costs nothing, and the clk_ring tree is built to
the same nominal insertion as the others regardless of its length. The
cells fill 37% of the free area. The placer packs connected logic to its
0.60 target density and leaves the ends of the band, which hold only the
buffers' read and write sides and the port registers, sparse. A lower
target (0.45) spread the ends but gave 10% more wire, more power and less
slack, so it was not kept (run R07).

8 Test
======

Every flop is a scan flop (sg13g2_sdfrbpq_1 or sg13g2_sdfrbp_1). Eight
chains run from scan_in[k] to scan_out[k]: chains 0 to 5 on clk_bb, chain 6
on clk_link and chain 7 on clk_ring. No chain crosses domains, so no lockup
latch is needed. Chains are stitched by placement, and none ends on a
synchronizer's first stage. scan_en is buffered as a tree. The SRAMs are
held disabled in shift. Because the three clock trees are balanced, paths
between domains need no exception in shift and are repaired for hold like
any other path.

9 Power
=======

Signals use Metal1 to Metal5. The grid uses Metal1 rails, horizontal Metal5
straps and vertical TopMetal1 straps, which are the block's supply pins.
Metal5 straps also cross the SRAMs' Metal4 supply pins. TopMetal2 belongs
to the chip and is not drawn. The static drop is held to 3% on VDD and on
VSS, measured from feed points where the chip's TopMetal2 straps cross the
block's TopMetal1 pins, at the pitch given in the integration notes.

Decap cells (sg13g2_decap_8 and sg13g2_decap_4) are placed in every row gap
of four sites or more after timing and antenna repair, before detailed
routing, and fill cells take the narrower gaps. Their size follows from the
charge that the standard cells draw in one clk_bb cycle, which the package
is taken not to deliver within the cycle. On the workload the standard
cells take 49.2 mW of the block's 80.5 mW at 1.2 V, and the SRAMs, which
are decoupled by their own arrays, the rest. That is 298 pC a cycle at
137.5 MHz, so a droop of 5% of the supply (60 mV) needs 4.97 nF between
the rails. A net rises in 11% of the cycles on average, so the logic that
is idle in a cycle holds 1.94 nF of its 2.19 nF of node capacitance, and
the decap target is the remaining 3.0 nF. The cells give 35.5 fF and
17.9 fF by the kit's transistor models at 1.2 V. The free rows hold about
2.45 nF, less than the target, for an estimated droop of 68 mV (5.7%).
At 156.25 MHz the cells took 56.7 mW of 92.2 mW on the workload in
release 2.0 (run R28), 302 pC a cycle. Release 2.1 reads the memories
less (Section 16): the cells take 45.4 mW of 59.6 mW at 137.5 MHz and
55.3 mW of 71.6 mW at 156.25 MHz (run R31), 275 pC and 295 pC a cycle,
for estimated droops of 63 mV (5.2%) and 67 mV (5.6%) with the same
capacitances. The static drop is 0.071% on VDD and 0.080% on VSS at
137.5 MHz, and 0.084% and 0.092% at 156.25 MHz, with the worst points
inside the cell band (run R40).

10 Sizes
========

The tap count was set from the first synthesis. Table 9 gives the
figures that fixed it and the outline that follows at 52% utilization.

Table 9. Sizes

============================== ============== ==============
Figure                         Six taps       Eight taps
============================== ============== ==============
Cells after synthesis          26,924         32,875
Flops                          3,569          4,150
Cell area with scan flops      --             537,189 um2
Macro area                     525,421 um2    614,744 um2
Core at 52%, 5:1               3,058 x 612 um 3,330 x 665 um
Die                            3,071 x 627 um 3,343 x 680 um
============================== ============== ==============

Eight taps come nearest the planned 33,000 cells. The core is the cell
area, with each flop at its scan twin's area, plus the macros, over 52%.
The four 256x64 coefficient macros and their three gaps of 20 um take
3,198 um of the core's width, so 66 um remain at each end of the south
edge for the DAC pins, on the 2.88 um pitch that the interface gives.

The RTL is frozen at commit 51e6725. A later RTL change needs a reason
from a report, a review finding or a failing test. Two changes have been
made since. STATUS.link_active counts coarse pointer steps only from the
second cycle with the link seen out of reset, because the failing bench
run test=starve showed it reading 1 after rst_bb_n with the link stopped.
The phase detector's take and used stages clear with run (Section 17.6),
because test=run_stop showed a marker taken as run fell logged at the
next edge of the loop clock.
Release 1.3 adds the lock-loss record of Section 14, which release 1.2 had
made in metal. Release 2.0 synthesizes the same RTL at 6.4 ns into 33,443
cells, against 32,898 at 7.2727 ns. The outline is frozen
with it at 6,937 sites by 176 rows, a core of 3,329.76 x 665.28 um and a
die of 3,343.20 x 680.40 um (2,274,713 um2, against the specification's
2,274,800 um2). The floorplan takes these numbers as given, so an RTL fix
cannot move the outline, and utilization is read against it.

11 Clock Transition
===================

The slew at every pin of the three clock trees is at most 0.20 ns, at the
slow and the fast corner and in both modes. This holds at the clock ports
and their first buffers, along the clk_bb trunk, at the regional gates and
every tree buffer, and at every flop and macro clock pin. Both SDC files
set the limit with set_max_transition -clock_path on every clock of their
mode, and the block's own check measures it on the final layout with each
corner's own extraction from the sign-off run.

Table 10 gives the clock pins that the trees drive, as the kit's Liberty
characterizes them at the slow corner.

Table 10. Clock pins at the slow corner

========================================= ================ ===================
Pin                                       Table range (ns) max_transition (ns)
========================================= ================ ===================
sg13g2_sdfrbpq_1, _2, sg13g2_sdfrbp_1 CLK 0.0186 to 2.5074 2.5074
sg13g2_slgcp_1 CLK                        0.0186 to 2.5074 2.5074
sg13g2_buf_2 to sg13g2_buf_16 A           0.0186 to 2.5074 2.5074
SRAM A_CLK and B_CLK                      0.008 to 0.5952  0.5952
========================================= ================ ===================

The limit is derived in four steps.

1. The standard cells are characterized up to 2.5074 ns at every corner,
   far above any edge that a clock tree gives, so they set no bound.
2. The SRAM clock pins are characterized only up to 0.5952 ns at the slow
   corner, 0.476 ns at typical and 0.38 ns at fast. The hold time of their
   inputs also grows with the clock slew, for A_DIN from 1.05 ns at the
   sharpest edge to 1.22 ns at 0.5952 ns, and that hold is the largest
   repair of the block. These pins bind.
3. One SDC value holds at both corners of a mode. The slow corner binds,
   because a tree has about twice the slew there that it has at the fast
   corner. A third of the slow range, 0.20 ns, keeps the SRAM clock pins
   in the lower third of their tables at both corners, and leaves room for
   the difference between the flow's extraction and the sign-off
   extraction and for cells that an ECO adds.
4. Sign-off holds the clock pins to 150 ps at the typical corner. On these
   trees the slew at the slow corner is about 1.5 times that at typical,
   so a tree that meets 0.20 ns at slow also meets that bound.

12 Spare Cells
==============

The base layers hold 32 groups of spare cells, so that a later fix can be
made in metal alone. Every group contains the cells of Table 11. The
groups are placed after the first global placement, before the scan chains
are stitched and the clock trees built, and are fixed there. No later
stage moves, sizes or removes them.

Table 11. Cells of a spare group

================ ===== ==============================================
Cell             Count Use
================ ===== ==============================================
sg13g2_inv_1     1     inversion near its loads
sg13g2_inv_4     1     inversion that drives a long route
sg13g2_buf_1     1     delay or a split load
sg13g2_buf_4     1     drive of a long route or many loads
sg13g2_nand2_1   1     two-input logic
sg13g2_nor2_1    1     two-input logic
sg13g2_xor2_1    1     comparison or conditional inversion
sg13g2_mux2_1    1     selection, or a load enable with a flop
sg13g2_a21oi_1   1     an added term in an enable
sg13g2_o21ai_1   1     an added term in an enable
sg13g2_sdfrbpq_1 2     register with reset and scan input
sg13g2_tielo     3     holds the inputs low, at most eight each
================ ===== ==============================================

Every cell of the mix is in the platform's LEF and Liberty, and none is
dont-use in the Liberty or in the layout steps. Synthesis leaves out the
scan flop only because the floorplan swaps it in for every register. Each
cell of a group is named spare_gNN_KIND, where NN numbers the groups from
west to east (south first at the same x) and KIND gives the function and
drive (spare_g07_nand2, spare_g07_inv4, spare_g07_flop0, spare_g07_tie2).
The tie cells drive the nets spare_gNN_low0 to spare_gNN_low2. A
metal-only change and its frozen layout table name the cells by this
prefix.

12.1 Count
----------

A metal-only fix of this block is expected to take a few gates and at
most two flops, such as an inverted enable, an added term in a gate enable
or a register stage on a late status bit. A group holds one such fix, and
its neighbours hold a few more. The count then follows from the reach of
Section 12.2. The 32 groups of 15 cells are 480 cells, 1.5% of the 32,898
cells of the synthesized netlist and 1.2% of the cells of the layout. At
252 um2 a group they take 8,070 um2, 0.36 points of utilization.

12.2 Placement and reach
------------------------

Groups stand in four strips of free rows: the band between the
coefficient row and the clock channel, the band between the channel and
the north macros, the north edge between the north macros, and the south
edge at both ends of the coefficient row. Free rows are the core less each
macro with its 10 um halo and less the 40 um channel of the clk_bb trunk,
which keeps the groups out of the halos and out of the trunk's way. Each
free span of a strip is cut into equal columns no wider than 300 um, and a
group is centred in each column at the middle height of its strip.
Table 12 gives the strips of the frozen floorplan.

Table 12. Strips of spare groups

========== ============= ======================================= =======
Strip      Middle y (um) Free spans in x (um)                    Groups
========== ============= ======================================= =======
band south 223.7         6.7 to 3,336.5                          12
band north 438.5         6.7 to 3,336.5                          12
north edge 599.4         719.6 to 1,184.7 and 1,621.4 to 2,623.7 2 and 4
south edge 72.0          6.7 to 62.5 and 3,280.4 to 3,336.5      1 and 1
========== ============= ======================================= =======

Every register (every flop that is not a spare) has a whole group within
200 um, from the centre of the register to the centre of the group's
bounding box. In the band a register lies at most 107 um above or below
the middle of a strip, at the centre of the channel, and at most half a
column (139 um) along it, which gives 175 um. The remaining 25 um cover
the packing of a group on its rows. A route of 200 um adds about 35 fF and
7 ps by the flow's wire estimate, well within the 0.3 pF that a _1 cell
may drive.

A group is packed on the two rows that meet nearest its place, the flops
on the lower row and the gates and ties on the upper one, on legal sites
and fixed. Gates and ties are also dont_touch, which keeps the repairs
from sizing, cloning or rewiring them. The flops are not, because the tree
builder stops at a dont_touch sink.

12.3 Connections
----------------

The gate inputs and the D of each spare flop are tied low, and the gate
outputs are left open. Each tie cell drives at most eight inputs, the
kit's Liberty fanout limit. The two flops of a group are connected like
the other scan flops.

- CLK of the first flop takes the clock of most of the 16 registers
  nearest the group. Ungated clk_bb registers do not vote, so a group
  takes the output of a regional gate (GCLK of its sg13g2_slgcp_1),
  clk_link or clk_ring. A clock that wins no group takes the group
  nearest the centre of its registers, from a clock that keeps another.
- CLK of the second flop is the same in a clk_link or clk_ring group. In
  a clk_bb group it is the ungated clk_bb, because the transit,
  gate-enable, synchronizer and register-file flops run on it, and a fix
  among them must keep clocking while a regional gate is closed.
- RESET_B takes the reset net that most of the 16 nearest registers on
  the flop's clock use, which is never a port or a tie cell.
- SCE is on scan_en, and SCD joins a chain. A chain may end on a spare
  flop, which is no synchronizer stage.

The spare flops therefore shift with their chains and count in the chain
lengths, the gated share, the insertion window, the skew and the clock
transition of Sections 6, 8 and 11.

12.4 Metal-only changes
-----------------------

A change uses a gate by moving its inputs from the tie net to the live
nets and routing its output to its loads. The inputs of a gate that is not
used stay tied. A change uses a spare flop by moving only its D from the
tie to the live net and by adding loads to its Q beside the scan input
that Q already drives, so the chain stays as it is. The flop's clock,
reset and scan enable come with the clock tree and the scan_en tree, and
are not to be added or rerouted in metal. A clock leaf already drives up to
the kit's eight sinks, and a tap one level up arrives about one buffer
early, near the 2.0 ns floor of the insertion window. Such a change is
judged by a sign-off configuration of its own for each speed grade, with
the grade's limits and design description and a frozen table that keeps
the base layers, pins and outline, because a net rerouted on a path that
keeps ample slack at 137.5 MHz can miss at 156.25 MHz. The spare trial
of release 2.0 is judged so (run R29).

12.5 Check
----------

``make check-spares`` reads the final DEF. It fails on a missing group or
cell of Table 11, a spare gate output with a load, a spare flop whose D
is not on a tie cell or whose Q reaches more than one scan input or scan
output (through chain buffers), and a register farther than 200 um from a
whole group. A metal-only change lists the spares that it uses in
``SPARES_USED``. The check then requires each listed gate to drive a load
and each listed flop's D to have left its tie, and holds every other spare
to the rules above. Releases 1.1, 1.3 and 2.0 list none, and release 1.2
listed the nine cells of its change (Section 13). The check writes the
table of the groups that the integration notes carry. A spare input left undriven is found by
sign-off's structure check.

13 Releases
===========

Table 13 lists the releases of the block. Each is a commit from which a
clean checkout rebuilds the layout and passes sign-off, release 2.1 at
137.5 MHz only (below).

Table 13. Releases

======= ======== ===== ==================================================
Release Commit   Run   Changes
======= ======== ===== ==================================================
1.0     a12e1e8  R13   first signed-off layout
1.1     368032a  R16   spare groups in the base layers (Section 12),
                       memory clock pins hung after the tree build
                       (Section 6.2), reset arcs of the timing models set
                       to the block's own bound; RTL, pins and outline as
                       in release 1.0
1.2     68977ab  R20   STATUS.locked while tracking and the sticky
                       STATUS.lock_lost (Section 14), by a metal-only
                       change on nine spare cells of release 1.1's layout
1.3     d5484eb  R27   release 1.2's function in the RTL and new base
                       layers, the clk_bb window centred with 50 ps at
                       both edges (Section 6.2), a bench that runs at any
                       clock (Section 15.3); pins and outline as before
2.0     5998054  R30   a 156.25 MHz grade beside the 137.5 MHz one, both
                       signed off on one layout built at 6.4 ns
                       (Section 15); RTL, bench, pins and outline as in
                       release 1.3
2.1     8ef08bb  R33   power recovery at both grades: the coefficient
                       banks and the elastic buffers read only when the
                       held word may have changed (Section 16); ports,
                       cycles, bench, pins and outline as in release 2.0
2.2     6bd9772  R35   the bench's output checks (Section 17), both
                       grades signed off again; RTL, constraints, flow
                       and final DEF as in release 2.1
3.0     a0d88f1  R38   the six-tap part dimity_asrc_t6 (Section 18) from
                       the same RTL, bench and flow; the eight-tap
                       block's netlist and final DEF as in release 2.2
3.1     d0709d4  R41   a marker taken after run falls is ignored
                       (Section 17.6), the clock window judged on the
                       slow corner's extraction (Section 6.2), new
                       layouts of both parts; pins and outlines as before
======= ======== ===== ==================================================

Each release is rebuilt from its own commit: ``make signoff`` there builds
its layout from the RTL and runs its sign-off. Release 1.2's layout is
release 1.1's with the change script of that commit (``make eco1`` at
68977ab). Release 1.3's layout, built for 137.5 MHz alone, is rebuilt
from d5484eb. Release 2.0 starts new base layers, so every spare group
is free again for the next metal-only fix, which is judged at both
grades (Section 12.4). Release 2.0's layout is rebuilt from 5998054,
and release 2.1's layout, built by the same flow with the root trimmed
again on the extracted routes (Section 6.2), keeps its spare groups
whole.

Open at release 2.0, and known to the chip: the slow and fast parasitics
of the hand-off are scaled from one extraction, no metal fill is drawn,
the decap droop is an estimate, the root trim is judged on the global
routes, and mutant 16 is caught at 137.5 MHz but not at 156.25 MHz
(Section 15.3). The integration notes give each with its figure.

Open at release 2.1: the same, but for the root trim, which is now
judged on the extracted routes, and the faster grade's mutant draw,
which catches 25 of 30 in sign-off's count, below the bar of 26,
because the bench's output checks accepted mutant 25's stale word
(Section 16.4). The 137.5 MHz grade is signed off with the release
bars, and the 156.25 MHz grade meets every other bar.

Release 2.2 changes the bench alone (Section 17), so its layout is
release 2.1's and its release run judges the same final DEF. Both
grades are signed off with the release bars (run R35). Release 2.1
rebuilds from 8ef08bb and release 2.0 from 5998054. Open at
release 2.2: the items of release 2.0 but the root trim, and mutant 32,
which changes only power (Section 17.5).

Release 3.0 adds the six-tap part (Section 18), built by the same flow
from the same sources into a layout of its own (run R37). The eight-tap
block's synthesis gives release 2.2's netlist unchanged, so its layout
and final DEF are release 2.2's, and only its bench changed (run R36).
Release 2.2 rebuilds from 6bd9772. The open items of release 2.2 hold
for both parts, with the six-tap part's own figures, and its survivor 33
is release 2.2's mutant 32. Release 3.0 is commit a0d88f1: from a clean
checkout the three configurations gave SIGNOFF PASS with the release bars
and every own check (run R38).

Release 3.1 mends the phase detector (Section 17.6), judges the clock
window, clk_link's bound, skew and the region tables on the slow
corner's own extraction, and closes new layouts of both parts on it
(Section 6.2, run R39). Ports, registers, pins, outlines, floorplans,
grids, regions and spare lattices are those of release 3.0. Release
3.0 rebuilds from a0d88f1. Release 3.1 is commit d0709d4. From a clean
checkout of 4c9b1c7, whose sources d0709d4 keeps but for the choice of
the hand-off constraints' reference registers, the three configurations
gave SIGNOFF PASS with the release bars and every own check (run R41).

14 Lock-Loss Record
===================

The lock monitor's bit and the NCO's tracking bit come from clk_bb and its
gated loop clock, so the record needs no crossing. It is two registers in
the register file on the ungated clk_bb, with the register file's reset,
and three terms:

- locked_reported is locked AND tracking, read as STATUS bit 0.
- locked_reported_last is locked_reported one edge later.
- lock_lost is set where locked_reported_last is 1 and locked_reported is
  0, and cleared by a STATUS read strobe, the set winning. It reads as
  STATUS bit 8.

The interface specification gives the read edges at which each bit is
seen. Sign-off's mutant draws put no mutant into this logic, so the
block's sign-off configuration plants four faults of it in a copy of
``rtl/reg_file.sv`` (bit 0 without tracking, a set on a rise of bit 0, a
clear that wins over a set, and a reset value of 1), and the bench must
fail on each.

Release 1.2 made this change in metal on release 1.1's layout, with nine
cells of the spare groups spare_g14 and spare_g15 and 20 rerouted nets.
Release 1.3 writes it into the RTL. ``make equivalence-release`` proves the
RTL equal to release 1.2's patched copy, taken from the history of commit
68977ab, with every register's next state and every output compared, and
``make equivalence-release-fails`` shows the proof failing on a planted
difference (run R21).

15 Speed Grades
===============

One layout is sold in two speed grades, the block's 137.5 MHz grade and
a 156.25 MHz grade for 3.125 Gbps lanes. Table 14 gives what differs.
Every other target holds at both in absolute units: the uncertainty, the
derates, the port budgets from the mean arrival, the clk_bb insertion
window, the clk_link insertion limit, skew, gating, static drop,
throughput and the marker-to-step latency in cycles. Outline, pins, pin
order, floorplan, grid, trunk, regions and spare groups are one.

Table 14. Speed grades

============================== ============ ============
Item                           137.5 MHz    156.25 MHz
============================== ============ ============
clk_bb period                  7.2727 ns    6.4 ns
clk_link period (300 ppm fast) 7.2705 ns    6.398 ns
clk_ring, scan_clk periods     40, 20 ns    40, 20 ns
clk_link to or from clk_bb     7.2705 ns    6.398 ns
clk_ring to or from clk_bb     7.2727 ns    6.4 ns
Reset ports                    7.2705 ns    6.398 ns
Minimum reset (160 ns)         22 clk_bb    25 clk_bb
Marker to NCO step (10 cycles) 72.7 ns      64.0 ns
Sign-off configuration         dimity_asrc  dimity_asrc_156m
Design description             design.json  design_156m.json
============================== ============ ============

15.1 Constraints
----------------

Both grades read one functional constraint file. GRADE (137.5 or 156.25)
chooses the three periods from its table, and every crossing and reset
bound is derived from the periods of its two clocks (the shorter one),
or for the reset ports from the shortest of the three, with no period
written twice. Shift mode is one file for both grades. ``make
check-grade-sdc`` writes each grade's functional constraints as the
timer reads them and compares the two: they must hold the same commands
in the same order and differ only in the periods, which must equal the
grades' limits, and in the bounds, which must equal their derivation. It
fails on a planted extra difference and on a bound left at the slower
grade's period (``make check-grade-sdc-fails``).

The grade's design description is design.json with the clocks of the
grade's limits, written by ``signoff/grade_design.py`` (``make
grade-design``), and ``make check-grade-design`` fails where the two
have drifted apart. Both configurations share their modes, ports,
macros, crossings, power settings and the four faults of Section 14.

15.2 Layout
-----------

The layout is built from synthesis to the ECO stage with the faster
grade's constraints, and the block's grade is timed beside it in the ECO
and final stages, where it is repaired like the other modes should it
miss. Within one clock a path loses exactly 0.873 ns at 6.4 ns, because
the uncertainty and derates are absolute, so the faster grade binds
setup everywhere, and hold does not depend on the period. Table 15 gives
the worst slack by class at both grades, timed on the final DEF with
sign-off's own extraction at each corner (``make path-classes``, runs
R28 of release 2.0 and R33 of release 2.1).

Table 15. Worst slack by class (ns, run R33, release 2.0's run R28 in
parentheses where the setup at 156.25 MHz differs)

============================== ========== ========== ========== ==========
Class                          Setup,     Setup,     Hold,      Hold,
                               137.5 MHz  156.25 MHz fast       slow
============================== ========== ========== ========== ==========
SRAM read, elastic buffer      +1.320     +0.447     +1.729     +4.827
SRAM read, coefficients        +1.402     +0.530     +1.685     +4.732
SRAM read, capture             +1.455     +0.582     +1.696     +4.701
Phase detector                 +1.417     +0.544     +0.189     +0.546
Loop filter                    +1.417     +0.544     +0.174     +0.501
NCO loop                       +1.699     +0.826     +0.161     +0.463
Multiplier stage               +1.322     +0.449     +0.156     +0.460
                                          (+0.617)
Adder tree                     +1.760     +0.887     +0.194     +0.555
Transit                        +2.185     +1.312     +0.113     +0.392
Gate enables                   +4.503     +3.631     +0.546     +1.411
Crossings                      +2.413     +1.540     cut        cut
Input and output ports         +2.708     +1.835     +0.083     +0.289
SRAM inputs                    +3.416     +2.543     +0.086     +0.201
============================== ========== ========== ========== ==========

The elastic buffer's read binds at both grades. Its data time is the
memory's own access, so only the layout can help it, and the memory lead
is bounded by the window of Section 6.2. No path comes within 0.44 ns of
its limit at 6.4 ns, so the faster grade needs no added stage, and no
cycle seen at the ports moves. On release 2.1's layout the multiplier
stage comes within 2 ps of the buffer read, 0.17 ns closer than in
release 2.0, and the gate enables, whose path now starts at the NCO's
phase register, keep +3.63 ns. The tree's buffers are upsized where
their edge exceeds 0.16 ns at the placement estimates, because the loop
region's first buffer reached 0.21 ns once routed when built for the
faster grade.

15.3 Bench
----------

The bench, the model and the cases are written in cycles and ppm. The
bench takes clk_bb's period from +period_ns, which sign-off gives from
the design description of each grade, runs clk_link at that period
offset by each test's ppm and clk_ring at 40 ns, and derives every time
that follows from a period from the period that it runs at. The
four-state run and the scan function run take the period the same way.

At 6.4 ns sign-off's mutant draw catches 26 of 30, one fewer than at
7.2727 ns. Mutant 16 holds the chan_q gate's enable at 1, so that Q sees
one clock edge more than I after both channels are switched on together.
That edge shows at the ports only where it falls on the edge of the
NCO's word advance (every second cycle at lock), and then Q is valid
two cycles before I. The one test that switches both channels while
tracking (test=track_minus) draws its schedule from the random source
that the link data also use, so the schedule moves with the period. At
6.4 ns it switches both channels three times, each on the other parity,
and the mutant passes, while at 7.2727 ns four of six such switches
catch it. The mutant still changes two outputs at 6.4 ns, on a switch of
Q alone, which no rule of the bench checks. Since the bench is frozen,
this is a weakness of the faster grade's verification, not a fault of
the design. A test would need switches on both parities, or a rule on
when a channel switched on alone becomes valid. In release 2.1 mutant
25 survives at both grades as well, so the faster grade's draw catches
25 of 30 (Section 16.4). Release 2.2's bench has both, and catches
mutants 16 and 25 at both grades (Section 17).

16 Power Recovery
=================

Release 2.1 reads each memory only when the word that it would deliver
may differ from the word already held at its output. Function, pipeline,
latency and every output cycle are those of release 2.0, and outline,
pins, floorplan, grid, trunk, regions and spare groups are unchanged.
Table 16 gives the workload power of both releases at both grades.

Table 16. Workload power at the typical corner (runs R30 and R31)

================================== ========== ========== ========== ==========
Kind (mW)                          2.0,       2.1,       2.0,       2.1,
                                   137.5 MHz  137.5 MHz  156.25 MHz 156.25 MHz
================================== ========== ========== ========== ==========
Coefficient macros                 13.66      0.10       15.52      0.24
Elastic buffer macros              17.46      13.94      19.84      15.84
Flops, spare flops included        27.75      27.06      32.92      32.24
Clock tree buffers and gates       10.40      9.79       11.82      11.18
Other logic, log macro, leakage    8.73       8.70       12.09      12.05
Total                              78.00      59.59      92.19      71.55
Coefficient reads per 1,000 cycles 1,000      46.2       1,000      69.6
Buffer reads per 1,000 cycles      1,000      500.1      1,000      500.2
Buffer writes per 1,000 cycles     1,000.3    1,000.3    1,000.3    1,000.3
================================== ========== ========== ========== ==========

The power falls by 23.6% at 137.5 MHz and by 22.4% at 156.25 MHz. The
coefficient reads save 14.9 and 16.7 mW, of which the macros give 13.6
and 15.3 mW and the coef_a region's flops and tree the rest, and the
buffer reads save 3.5 and 4.0 mW. ``make power-breakdown`` writes these
groups from sign-off's per-instance power of each grade, with every
macro, the flops and tree of each region and each unit apart
(runs/power_r30_*.rst and runs/power_r31_*.rst).

The coefficient reads and the buffer reads per 1,000 clk_bb cycles of
the workload's power window are given beside each figure, because the
workload starts its loop with the frequency word at 0 and the phase
index stands still for a part of the window that depends on the seed
and the period. The saving is claimed for this workload alone.

16.1 Coefficient reads
----------------------

The live bank is read when its word_valid bit is clear. The bit is set
by a fetch and cleared, in the cycle of the event, by a step of the
phase index, a swap in progress, a host access to the bank, the bank's
read enable low (run low or the bank not live), scan_en and test_mode,
and by rst_bb_n. A step of the index is taken from the NCO's phase
register, one edge ahead of out_phase (phase_moves), so the fetch loads
the address stage at the same edge as release 2.0's read did, and the
captured word reaches the channels in the same cycle. A swap reads both
banks at every edge while it runs, as before.

The coefficient store owns the coef_a and coef_b gate enables. A gate is
open for a host access to its bank and during a swap, as before, and for
the address, macro and capture edges of each fetch, and closed
otherwise, so the capture registers and the region's tree stop with the
macros. Each enable is a register of the free clock placed next to its
gate by the trunk script. Its data path starts at the NCO's phase
register in the loop region and keeps +3.78 ns of setup at 6.4 ns (run
R31). The register file keeps its own registers of the same names,
which still time the host access. A host access is refused on the live
bank while run is 1, so no fetch and no host access meet on one bank.

16.2 Buffer reads
-----------------

Each elastic buffer reads a word once and holds it at the macro output
while the window stays on it. held_valid is set by rd_en and cleared
whenever rd_en is low, which it is for the four drain edges before the
channel's gate closes, by rst_bb_n, and while scan_en is 1. A read is
made when held_valid is clear, when the word address changes and while
scan_en is 1, so the first edge after a scan load reads as release 2.0
did. A buffer address takes new samples only once in 512. The fill
monitor keeps the read at least 32 samples from the write, and the held
word lies at most 9 samples above the read position, so the writer stays
at least 23 samples ahead of any held sample while the loop tracks (123
to 128 words ahead on the bench), and no write lands in a held word.
eb_held_word_kept checks this in every bench run.

16.3 Remedies not taken
-----------------------

Paired buffer writes (one write of two samples in place of two writes
of one) were not made. They would save an estimated 2.6 mW a buffer, but they
need a written proof that no read, at any fill and in starve, overflow,
FILL and reset, reaches the held sample, with the write pointer, the
Gray pointer at the marker and every level that the phase detector sees
unchanged. With the two read remedies the target is met at both grades
by more than 7 points, so the write path of the link domain was left as
it is.

The clock tree was left as built. At 156.25 MHz its buffers and gates
take 11.18 mW against 32.24 mW of the flops behind them, mostly
clock-pin power. Of the 564 leaf buffers, 352 are already the smallest
size that the tree uses (sg13g2_buf_2, a mean edge of 0.118 ns against
the 0.20 ns limit), and the larger inner buffers set the balance of the
regions, whose window keeps 60 ps at its late edge. Smaller or fewer
buffers would save an estimated 1 mW and move the window and the skew.

16.4 Checks
-----------

Every remedy changes what the macros see at their pins, so no changed
unit is proved equal to release 2.0 by a proof that compares macros at
their pins. The checks are therefore concurrent assertions in two
checker modules, coef_checks and buffer_checks, which the units
instantiate and synthesis removes. Table 17 lists them. Each works from
a tag (valid and phase or word address) of every macro output and
capture register and is armed by the first reset.

Table 17. Assertions

==================== ===================================================== =================================
Assertion            Fails when                                            Planted fault that it catches
==================== ===================================================== =================================
coef_word_current    the word that the channels take has another phase tag word_valid survives a phase step
                     than the one three edges after out_phase
coef_gate_a_needed   gate A passes an edge that loads no fetch, reads no   gate held open by the read enable
                     macro, captures no read and serves no host or swap
coef_gate_b_needed   the same for gate B                                   the same, and sign-off's
                                                                           mutant 25
coef_fetch_a_needed  bank A fetches the word that its last fetch still     fetch ignores word_valid
                     holds with nothing changed
coef_fetch_b_needed  the same for bank B                                   the same
coef_read_en_ahead   the read enable differs from the terms taken one      a swap term left out
                     edge ahead for the gate
eb_word_current      a buffer word is captured whose address tag differs   held word kept across an
                     from the address requested two edges before           address change
eb_read_needed       a steady read repeats the word held at the output     a read at every edge
eb_held_word_kept    the writer writes the word that the read side holds   writer aimed at the held word
==================== ===================================================== =================================

The assertions run in every bench run of both grades on the RTL. ``make
check-assertions-fails`` plants each fault of Table 17 in a copy of the
RTL and runs one test of the bench, which must fail on that assertion.
Six of the ten faults passed the output checks of release 2.1's bench.
Sign-off's gate-level and mutant runs simulate netlists, which carry no
assertion, and a mutant counts as caught only when a bench run fails or
hangs, as sign-off's description of its mutants says. Release 2.1 was
wrong to count on the assertions there: its mutant 25 (bank B's
fetch_next held at 0 in the gate enable), a stale word at the outputs,
survived at both grades, and the faster grade's draw caught 25 of 30.
That was a weakness of the bench, not a fault of the command, and
release 2.2 answers it with checks at the outputs (Section 17).

A second bench of the same top (``make power-events``) covers the events
that the frozen bench may not reach: a channel switched off for 1 to 3
whole buffer laps and for laps plus or minus two cycles at 0 ppm, bank
swaps, rst_bb_n and link resets, scan_en held for 1 to 700 cycles on an
unchanged phase, host reads of the live bank with run low followed by
run rising, and a 300 ppm control. It runs each event on release 2.0's
RTL and on this one with one stimulus, and compares every DAC and ring
output at every edge. All nine events compare equal at both grades.

The proof against release 1.2 stays register by register (``make
equivalence-release``). The enables that this release changes are cut
alike in both designs, and the new registers that feed only them are
left out, each listed by name in checks/release21_cuts.txt: the two
gate pins, the four coefficient macro enable registers, the two buffer
read enable registers, and word_valid, fetch_last, gate_en and
held_valid. Every other register, the lock-loss logic among them, every
output and every other macro pin are compared.

17 Bench Output Checks
======================

Release 2.2 changes the bench alone. The RTL, constraints, flow and
layout are release 2.1's, and the final DEF is the same file. Every
earlier test and check of the bench stays, test=workload keeps its
stimulus, length, window and checks, and the case files under
tests/cases are unchanged. Table 18 lists the checks that the bench
adds, with the entry of the design description that runs each.

Table 18. Output checks of release 2.2

============ ========================================================== ====================
Check        Fails when                                                 Entry
============ ========================================================== ====================
continuity   no NCO and loop state carried from the acquisition fits   every closed-loop
             a valid output                                             entry
switch       a channel switched off is valid after edge A, or one      track_plus,switch
             switched on is first valid at another edge than j + 12
             (Section 3.6)
relock       STATUS reads locked before the eighth used marker after   track_plus,
             a silence, or not by the 26th (Section 4.6)               track_minus
distinct     fewer than 95% of the outputs of test=swap_track change   latency,swap_track
             when the phase is moved by one
============ ========================================================== ====================

17.1 Phase continuity
---------------------

In closed loop the scoreboard carries every state of the NCO and the
loop filter (index, phase, step, frequency word, pending correction)
that fits the outputs seen so far, one clk_bb edge at a time, through
every cycle, the cycles in which a channel is muted or off included.
In an ordinary cycle a state moves by its frequency word. A used marker
is taken at the edge of Section 4.1, its error is formed from the state
before that edge, and F' and C follow at the edges of Section 4.3, so
the correction in the cycle after each update may be tens of phase
steps and against the drift. Where a toggle flips in the same 1 ps
step of the simulation as a clk_bb edge, the state branches into both
takes. A valid output keeps
the states whose index and phase give it through the filter of
Section 3.3, with the bank that may be live, and the check fails when
none is left. The set restarts only at an acquisition (run rising, a
link reset, a fill fault) and at rst_bb_n. There every used marker of
the epoch since the restart and since the last mute stands for
I = W_m - 256 and P = 0 (Section 4.5), so the acquisition itself is
checked to the phase step. Each run's log counts its restarts by
cause.

The register values that the states use (KP, KI, FREQ_INIT, FMIN,
FMAX, decim) are those that the bench wrote, from the edge that takes
each write. This replaces release 2.1's matching, which looked for
each output among all positions up to two samples ahead of the last
and so accepted an output of the phase before (mutant 25), and which
kept the first of several fitting phases (the bench's fault
bench_phase_match of release 2.0).

17.2 Phases told apart
----------------------

test=swap_track loads both banks with sets of the bench's own formula:
tap k of phase p is a centre weight plus 16 (p - 128) times a sign that
alternates over the taps, so that one phase step moves every tap by 16
and a full-scale random input moves the output by about 26 LSB. The
sets are computed in the bench and take nothing from its random
source, whose sequence, and with it test=workload's link data, is
unchanged. The test tracks at +300 ppm and then at -300 ppm, five swaps
each, every bank live for 700 to 1,000 cycles (more than 50 phase steps),
and the outputs must change when the phase is moved by one at 95% of
them at least (98.2% at 6.4 ns).

17.3 Channel switches and relock
--------------------------------

test=switch switches I alone, Q alone and both while tracking at 300 ppm,
until every selection has met both parities of the word advance at
edge A - 1 twice, and judges the last valid output at A and the first
at j + 12 (Section 3.6), taking j from the index that the continuity
check has narrowed. The edge A is known exactly, because it is the
fifth clk_bb edge after clk_ring edge k + 2. The relock after the
silence of test=track_plus and test=track_minus is polled from the
markers' return against the bound of Section 4.6, where release 2.1 read
STATUS once 16 markers after it (the bench's fault bench_relock_wait).
From release 3.0 each of these reads is also held to the rule of
Section 4.6 over the errors that the carried states give: locked only
after eight used markers in a row within LOCK_THRESH, and locked once
there are. The bound of eight after the return alone had let a monitor
that locks after four errors pass at six taps, where the shorter bank
load moves the silence (run R36).

17.4 Events at the outputs
--------------------------

test=events runs at 0 ppm, where the phase stands still, with both
banks holding the sets of Section 17.2: channel I, channel Q and both
switched off for one and two whole buffer laps and one cycle either
side and back on the same word, with the writes aimed at their edges;
six swaps, three after a host read of the standby bank; rst_bb_n twice,
once with bank B live; and a host read of the live bank with run low
before run rises again. The scan_en load of the power-event bench is not
among them, because on the final netlist it shifts every chain, which
needs the three resets afterwards; it stays in ``make power-events``.

17.5 Planted faults, sweep and mutants
--------------------------------------

``make bench-checks-fails`` plants eight faults in copies of the RTL or
the bench (tests/cases/bench_faults.txt) and runs one entry on each;
every run must fail with an error of its own check. ``make
bench-checks`` runs the same entries on the RTL, which must pass. The
sign-off configurations also plant mutants 25 and 16 as written faults
(tests/faults), on which the bench must fail. ``make bench-sweep`` runs
every entry at nine periods from 6.10 to 7.40 ns with four seeds in
place of the entries' own.

The lock-loss sweep of test=lock_lost counts its distances from the
edge that takes the marker to the edge that takes the STATUS read.
Counted from clk_ring edge k and the clk_link edge of the marker, as in
release 2.1, the same distance could give either outcome at 6.10, 6.60,
6.80 and 7.00 ns, where the check failed with every seed on release
2.1's RTL and bench alike.

Mutant 32 (the chan_q gate enable inverted while Q is on) is caught by
no output. Its gate stays open while Q is off, and at the switch-on it
closes for the one edge after A, so that the pipeline starts at the same
edge as with the correct gate, and it differs from the correct design
only in power.

17.6 Markers taken as run falls
-------------------------------

The phase detector clears its take and used stages at the edge that
sees run low, the last edge of the loop clock (Section 6.1), so that no
stage left set behind the closed gate completes at the next edge of that
clock, which a LOG_DATA_HI read with run at 0 or run rising supplies,
outside tracking (interface specification, Section 3.4). test=run_stop,
the last test of the ring entry, locks the loop at 300 ppm and takes
one marker at edge A + 1, A and A - 1 of the CONTROL write that clears
run, with the reopening by a log read and by a restart for each. A
marker after A must leave LOG_WPTR and PHASE_ERR as they were, one at
A - 1 must be logged at once, and nothing may change at the reopening.
It fails four of its six rounds on the RTL before the mend, at both tap
counts and both periods, and the planted fault run_stop_used takes the
mend of the used stage back.

18 Six-Tap Part
===============

The six-tap part, ``dimity_asrc_t6``, is the block at the requirements'
planned six taps per phase, with their two single-port 256x48 macros per
coefficient bank. It is built from the same RTL with TAPS at 6, is a
level of its own with its own layout, and is signed off at 137.5 MHz with
every target of the specification. The eight-tap block and both of its
grades are unchanged. Ports, port names, widths, edges, pin order,
clocks, modes, resets, registers (but ID and the tap field), pipeline
depth, marker-to-step latency, throughput, clock regions and their gates,
and the scan chain count are those of the eight-tap block.

18.1 What differs
-----------------

Table 19 lists every difference between the two parts.

Table 19. Differences of the six-tap part

=============================== ======================== ========================
Item                            Eight-tap block          Six-tap part
=============================== ======================== ========================
Level and name in every view    dimity_asrc              dimity_asrc_t6
Speed grades                    137.5 and 156.25 MHz     137.5 MHz
ID register                     0xA5C0                   0xA5C6
Coefficient macros              4 x 1P 256x64            4 x 1P 256x48
Coefficient word, macro, slot   128 bits, tap / 4,       96 bits, tap / 3,
                                tap mod 4                tap mod 3
COEF_ADDR tap field             0 to 7                   0 to 5, 6 and 7 refused
Multipliers per channel         8                        6
Window words per channel        5                        4
First valid output after a      4th word advance         3rd word advance
switch (Section 3.6)
Cells at first synthesis,       32,875                   26,693
7.2727 ns
Core                            3,329.76 x 665.28 um     3,052.80 x 612.36 um
Die                             3,343.20 x 680.40 um     3,066.24 x 627.48 um
DAC pin pitch                   2.88 um                  10.08 um
Spare groups                    32                       29
=============================== ======================== ========================

18.2 One RTL for both parts
---------------------------

The part is chosen by one define, DIMITY_ASRC_T6, which the design
description of the six-tap part sets for the RTL and the bench. An
include file maps it to the top's name, the tap count that the top's
TAPS parameter takes by default, and the coefficient macro wrapper.
Without the define the RTL elaborates as the eight-tap block. The top's
name is taken from the define, rather than from a thin top that sets
TAPS, because every instance path is then the same in both parts: the
constraints, crossing list, flow scripts, planted faults and the bench's
tags serve both unchanged, where a thin top would prefix every path of
the six-tap part.

In the coefficient store each macro holds TAPS/2 taps of a phase, so
the slot, mask and macro widths follow from TAPS, a tap's macro is
tap / (TAPS/2) and its slot tap mod (TAPS/2). The slot decodes are
written for three or four slots. At eight taps the RTL equals release
2.2's but for the two phase-detector stages of Section 17.6, which ``make
equivalence-release22`` proves register by register with those two cut
alike in both (checks/release31_cuts.txt).

18.3 Outline
------------

The outline is frozen with the part's first synthesis at 7.2727 ns:
26,693 cells with 3,518 flops, 443,946 um2 of cells with each flop at
its scan twin's area, and 525,421 um2 of macros. At 52% this gives a
core of 1,864,167 um2, and at 5:1 a core of 6,360 sites by 162 rows,
3,052.80 x 612.36 um, which holds 51.85%. With the margins of the
eight-tap block the die is 3,066.24 x 627.48 um (1,924,004 um2).

The floorplan follows Section 7 at this size: the elastic buffers in the
north corners, the capture macro on the north edge west of centre, the
four 256x48 macros in one row centred on the south edge, 20 um apart,
I west, Q east, and the loop and coefficient readout in the centre. The
coefficient row is 2,445.92 um long and leaves 303 um at each end of the
south edge, so the DAC pins take the 10.08 um pitch of the other pins
(interface specification, Section 1.1).

Figure 1 shows the final layout of the six-tap part, with the supply
straps hidden and the spare groups marked.

.. figure:: layout_t6.png
   :width: 100%

   Figure 1. Final layout of the six-tap part (run R39)

18.4 Clock structure
--------------------

The trunk of Section 6.2 is shorter by about 140 um at each end, and the
root delays are set again by the same balancing to the same nominal
arrival. Table 20 gives the figures of the final layout.

Table 20. Clock figures of the six-tap part (run R40)

================================ ===================== ===========
Figure                           Value                 Limit
================================ ===================== ===========
clk_bb window                    2.081 to 2.621 ns     2.0 to 2.7
Margins to the window            81 and 79 ps          50 ps
clk_link latest                  2.609 ns              2.7
Skew clk_bb, clk_link, clk_ring  0.541, 0.463, 0.240   0.6
Gated clk_bb flops               2,958 of 3,358, 88.1% 85%
Least enable slack               4.950 ns (chan_i)     0
Clock slew, slow corner          0.169 ns              0.20
================================ ===================== ===========

The figures are taken on the slow corner's own extraction with the
derates (Section 6.2). The earliest pin is a coefficient macro's clock
(u_coef_a1), whose branch leads the registers as at eight taps. The
per-region table is runs/clock_regions_t6.rst.

18.5 Power
----------

On the workload of the bench at 137.5 MHz the six-tap part draws
52.48 mW at the typical corner, against 60.25 mW for the eight-tap
block, with two multipliers fewer per channel and the narrower
coefficient word. The static drop is 0.141% on VDD, at a clock tree
buffer, and 0.075% on VSS, with the same feed points on the TopMetal1
straps (run R40).

18.6 Spare groups
-----------------

The same lattice and reach rule (Section 12.2) give 29 groups on this
core: 11 columns in each half of the band, five at the north edge
between the macros, and one at each end of the coefficient row, which
leaves 293 um free there. Every register has a whole group within
164.2 um, against the 175 um that the lattice is built for and the
check's 200 um (run R40).

18.7 Bench and cases
--------------------

One bench serves both parts. It includes the part's include file, takes
the top's name and TAPS from it and derives every count that follows
the tap count: the sums and windows of the filter, the bank loads and
read-backs, the last tap of COEF_ADDR, the word advances before the
first valid output after a switch, and its own sets that tell phases
apart. At six taps it reads the case files of tests/cases/t6, which the
model writes beside the locked eight-tap files (``model/gen_cases.py
--taps 6``), and its register test reads the part's ID and checks that
a COEF_DATA access at tap 6 or 7 is refused and writes nothing. At
eight taps the twelve runs give the same logs as release 2.2's bench
but for the simulator's closing lines, and both grades' mutant draws
catch 28 of 30. Table 21 gives the bench's figures at each tap count
(run R36).

Table 21. Bench figures (run R36)

============================ ================= ================= =================
Figure                       Eight, 137.5 MHz  Eight, 156.25 MHz Six, 137.5 MHz
============================ ================= ================= =================
Twelve runs, sign-off's sum  24.8 s            27.0 s            23.5 s
Coverage, lines and branches 99.6%, 99.5%      99.6%, 99.3%      99.5%, 99.3%
Mutants, all and control     28 of 30, 20/20   28 of 30, 20/20   27 of 30, 20/20
Planted faults of the bench  8 of 8 fail       8 of 8 fail       8 of 8 fail
Phases told apart            98.0%             98.2%             97.8%
Relock over the sweep        9 to 23 markers   (same sweep)      9 to 22 markers
============================ ================= ================= =================

The six-tap survivors are mutants 0 and 10, registers without a reset
as at eight taps, and 33, the chan_q gate enable inverted while Q is
on, which changes power alone (Section 17.5). From release 3.1 the
ring entry also runs test=run_stop, and the table of planted faults
holds nine, all of which fail at both tap counts and both periods.

18.8 Sign-off and views
-----------------------

The configuration dimity_asrc_t6 holds the limits of the six-tap part
and runs every check of sign-off at 137.5 MHz. The own checks that apply
run beside it: utilization, clock trees with window margins and enable
slack, clock slew, TopMetal2 spacing, spare groups, scan shift, the
four-state run after reset, the functional run after scan, the bench's
assertions, its output checks and their planted faults. The proof
against release 1.2, the abstract against release 1.2's and the
power-event comparison with release 2.0 compare with eight-tap releases
and stay with the eight-tap configurations. ``make PART=t6 handoff``
writes the views under dimity_asrc_t6 with the part's own pin table in
the integration notes.
