.. ====================================================================
.. interface.rst
.. Ports, ring frames and registers of the block
.. ====================================================================

======================================
Dimity-ASRC Interface Specification
======================================

Release 3.1, commit d0709d4, two parts: the eight-tap block ``dimity_asrc`` at 137.5 MHz
and 156.25 MHz, and the six-tap part ``dimity_asrc_t6`` at 137.5 MHz
(ports as in release 1.0, STATUS bits 0 and 8 as in release 1.2)

1 Ports
=======

Dimity-ASRC is one flat block, built in two parts from the same RTL: the
eight-tap block ``dimity_asrc`` and the six-tap part ``dimity_asrc_t6``,
with eight or six filter taps per phase. Both parts have the ports,
registers and behaviour given here, and differ only where a section names
the tap count (the ID value, the coefficient tap field, the first output
after a channel switch and the DAC pin pitch). Every port is a single bit
or a packed vector, listed in Table 1 with its clock, its edge of the die
and its budget in functional mode. Budgets count from the mean clock arrival
at the port registers.

The eight-tap block is sold in two speed grades on one layout
(specification, Section 15), and the six-tap part in the first grade
alone. clk_bb runs at 137.5 MHz (7.2727 ns) or at 156.25 MHz
(6.4 ns), and clk_link at the rate of clk_bb within 300 ppm, constrained
at 7.2705 ns and 6.398 ns. clk_ring and the budgets are the same at both
grades. Every behaviour below is counted in clock edges and holds at both
grades. Release 3.1 changes no port or register. Its phase detector
ignores a marker taken after the CONTROL write that clears run, which
release 3.0 logged at the next edge of the loop clock (Section 3.4).
Each release and what it changed are listed in the specification,
Section 13.

Table 1. Ports

=================== ===== ===== ========= ======= =====================
Port                Dir   Width Clock     Edge    Budget (func)
=================== ===== ===== ========= ======= =====================
clk_bb              in    1     --        west    137.5 or 156.25 MHz
rst_bb_n            in    1     async     west    --
clk_link            in    1     --        north   clk_bb +/-300 ppm
rst_link_n          in    1     async     north   --
link_valid          in    1     clk_link  north   input 2.9 ns
link_marker         in    1     clk_link  north   input 2.9 ns
link_lane0_data     in    16    clk_link  north   input 2.9 ns
link_lane1_data     in    16    clk_link  north   input 2.9 ns
dac_i_data          out   16    clk_bb    south   output 3.3 ns
dac_i_valid         out   1     clk_bb    south   output 3.3 ns
dac_q_data          out   16    clk_bb    south   output 3.3 ns
dac_q_valid         out   1     clk_bb    south   output 3.3 ns
clk_ring            in    1     --        east    25 MHz
rst_ring_n          in    1     async     east    --
ring_in_data        in    8     clk_ring  east    input 20 ns
ring_in_valid       in    1     clk_ring  east    input 20 ns
ring_out_data       out   8     clk_ring  east    output 20 ns
ring_out_valid      out   1     clk_ring  east    output 20 ns
scan_en             in    1     static    east    --
test_mode           in    1     static    east    --
scan_in             in    8     scan_clk  east    shift only
scan_out            out   8     scan_clk  east    shift only
=================== ===== ===== ========= ======= =====================

Every input is registered at its pin and every output leaves from a register
at its pin. In shift mode every data port has 40% of the 20 ns scan period
outside the block, 8 ns, in each direction.

1.1 Pin order
-------------

The DAC pins sit on the south edge in two groups, the I group at the west end
and the Q group at the east end. Within each group the order from west to
east is valid, then data bit 15 down to bit 0. The eight-tap block places
them on a 2.88 um pitch, because its coefficient row leaves only about
66 um free at each end of the south edge. The six-tap part's shorter row
leaves 303 um, and its DAC pins take the 10.08 um pitch of the other
pins. Lane 0 pins sit on the north edge beside eb0 and lane 1 pins beside
eb1, bit 0 westmost, on a 10.08 um pitch, as are all other pins.
link_valid, link_marker, clk_link and rst_link_n sit at the centre of the
north edge. The ring, scan and test pins sit on the east edge, clk_bb and
rst_bb_n at the middle of the west edge.

1.2 Link input
--------------

A lane sample is taken at each rising clk_link edge where link_valid is 1.
Lane 0 carries I and lane 1 carries Q, and both lanes are written together.
link_marker is read only where link_valid is 1, and marks the sample written
at that edge. Samples are 16-bit two's complement.

1.3 DAC output
--------------

At each rising clk_bb edge the block presents one I and one Q sample. While
a channel's valid is 0 its data is 0. The data is 16-bit two's complement.

A CONTROL write that switches a channel off while the NCO tracks, taken
at clk_bb edge A (Section 2.2), leaves the channel's last valid output
at edge A and none after it. A write that switches a channel on gives
its first valid output at edge j + 12, where j is the (TAPS/2)-th edge at
or after A at which the NCO's index enters a new buffer word
(specification, Section 3.6): the fourth such edge on the eight-tap block
and the third on the six-tap part. Channels switched by one write become
valid together. After acquisition at edge h (specification, Section 4.5)
each enabled channel gives its first valid output at j + 12, with j
counted as in Section 3.6 of the specification from edge h + 1. A channel
switched on at the edge that takes the acquiring marker becomes valid as
after acquisition.

1.4 Resets
----------

A reset acts as soon as it is asserted, whether its clock runs or not.
rst_bb_n sets both DAC outputs to valid 0 and data 0 and every register of
Table 4 to its reset value, and rst_ring_n sets ring_out_valid and
ring_out_data to 0. No byte that the ring node holds when rst_ring_n is
asserted leaves ring_out after it. A domain leaves reset at the second
rising edge of its own clock after its reset rises (specification,
Section 2.3), so a domain whose clock is stopped stays in reset until that
clock has run for two edges.

rst_bb_n clears no memory. After it both banks are invalid and LOG_WPTR
reads 0, but a COEF_DATA read returns the coefficient last written at
COEF_ADDR, and a LOG_DATA_HI read returns the word last written at
LOG_ADDR before the reset. LOG_DATA_LO reads 0 until the next LOG_DATA_HI
read.

After power-up, and after scan shift, the three resets must overlap: each
is asserted before any is released. A domain that has not yet been reset
holds an arbitrary state, and a ring node in such a state can hand the
register file a request once clk_bb leaves reset. After that first
overlap each reset can be asserted alone at any time.

With test_mode at 1 and scan_en at 0 the block works as in func, except
that the reset synchronizers are bypassed. Each domain then leaves reset
when its reset port rises, without an edge of its clock, and Section 2.2
applies with that time. A request accepted in this way while clk_bb is
stopped is answered once clk_bb runs. On the link side the sample at the
first clk_link edge after rst_link_n rises is written.

2 Register Ring
===============

The ring carries one transaction at a time: the host sends a request frame
and waits for its response before the next frame enters the ring. A frame is
five bytes on ring_in_data with ring_in_valid at 1 on five consecutive
clk_ring edges. Frames are separated by at least one clk_ring edge with
ring_in_valid at 0, and no frame is longer than five bytes. Table 2 gives
the fields.

Table 2. Frame format

====== ========================= ===========================================
Byte   Request                   Response
====== ========================= ===========================================
0      node address              node address of the responder (0x2A)
1      bit 7 write, bits 6:0 = 0 bit 7 write, bit 6 = 1, bits 3:0 status
2      register address          register address of the request
3      write data bits 15:8      read data bits 15:8 (0 for a write)
4      write data bits 7:0       read data bits 7:0 (0 for a write)
====== ========================= ===========================================

The node address of Dimity-ASRC is 0x2A. A frame with another address, or
a response frame (byte 1 bit 6 set), is forwarded unchanged on ring_out:
a byte that the node samples at clk_ring edge k is driven on ring_out from
edge k + 2. A request to 0x2A is taken off the ring (nothing
of it is forwarded) and is answered by exactly one response frame, whose
five bytes leave on consecutive clk_ring edges. The response starts once
the access is done, at the earliest three clk_ring cycles after the last
request byte. A request to 0x2A that ends after fewer than five bytes is
dropped. A frame of one byte 0x2A is dropped. A shorter fragment of another node's frame is forwarded as it
came, because forwarding starts before the frame ends. A frame whose first
byte is sampled at the edge on which a response starts is dropped.

Table 3 gives the status codes.

Table 3. Response status

====== =========== ==========================================================
Code   Name        Meaning
====== =========== ==========================================================
0      OK          access done
1      REFUSED     access not allowed now (Section 3.3); read data 0, nothing
                   changed
2      RESET       clk_bb logic in reset; nothing done (but see Section 2.1)
3      BAD_ADDRESS no register at this address; read data 0, nothing changed
====== =========== ==========================================================

2.1 Ordering and collisions
---------------------------

- A request to 0x2A that arrives while an earlier one is still unanswered is
  not accepted. It is forwarded unchanged, so the host sees its own request
  return, and it gets no response.
- A frame that arrives while the node is sending a response is dropped. The
  response is sent whole.
- While the node sees clk_bb in reset, each request to 0x2A is answered at
  once with status RESET and runs nothing.
- A request that is outstanding when rst_bb_n falls gets exactly one
  response. Its status is OK if clk_bb finished the access before its reset
  was seen, and RESET otherwise. Which of the two is free, and an access
  that completed is then cleared by the reset.
- The memories keep their words through rst_bb_n (Section 1.4), so a
  COEF_DATA write answered RESET may still have written its coefficient.
  The word then holds the old or the new value, never a mix, and always
  the new one where the write is answered OK.
- rst_ring_n drops any frame in progress and any outstanding request, with
  no response.
- A STATUS read whose response rst_ring_n drops may already have been
  taken by the register file. It has then cleared reacquired and lock_lost,
  and the host's retry reads 0 for both unless a new event has set them
  again. The record of those events is lost.

2.2 Access timing
-----------------

clk_bb leaves reset at its second rising edge after rst_bb_n rises, and the
ring node sees this through a two-stage synchronizer on clk_ring. A request
whose last byte is sampled at clk_ring edge k is answered RESET if clk_bb
leaves reset after edge k, and is accepted if clk_bb leaves reset before
edge k - 1. Between the two either outcome can occur.

An accepted request whose last byte is sampled at clk_ring edge k is taken
by the register file at the fifth clk_bb edge after clk_ring edge k + 2, or
at the sixth where the request synchronizer takes the toggle one edge late.
A register write takes effect at that edge, called A below.

3 Registers
===========

Registers are 16 bits wide at 8-bit addresses, clocked by clk_bb and cleared
by rst_bb_n. Table 4 is the register map. Unlisted addresses answer
BAD_ADDRESS. A write to a read-only register answers REFUSED. Fields marked
(1.2) are new or changed in release 1.2, and every other field is as in
release 1.0. Releases 1.3, 2.0, 2.1, 2.2 and 3.1 change no field.
Release 3.0 gives the six-tap part its own ID value and tap range.

Table 4. Register map

======= =============== ==== ========== =======================================
Address Name            Type Reset      Fields
======= =============== ==== ========== =======================================
0x00    ID              RO   see below  part identifier
0x01    CONTROL         RW   0x0000     0 run, 1 chan_i_en, 2 chan_q_en,
                                        3 loop_open, 4 log_freeze,
                                        7:5 decim (every decim+1 marker)
0x02    STATUS          RO   --         0 locked while tracking (1.2),
                                        1 tracking, 2 live_bank,
                                        3 swap_busy, 4 bank_a_valid,
                                        5 bank_b_valid, 6 reacquired (sticky),
                                        7 link_active,
                                        8 lock_lost (sticky, 1.2)
0x03    KP              RW   0x0000     proportional gain, unsigned
0x04    KI              RW   0x0000     integral gain, unsigned
0x05    FREQ_INIT_HI    RW   0x0000     frequency word bits 31:16
0x06    FREQ_INIT_LO    RW   0x0000     frequency word bits 15:0
0x07    FMIN_HI         RW   0xFFE0     integrator minimum bits 31:16
0x08    FMIN_LO         RW   0x0000     integrator minimum bits 15:0
0x09    FMAX_HI         RW   0x0020     integrator maximum bits 31:16
0x0A    FMAX_LO         RW   0x0000     integrator maximum bits 15:0
0x0B    LOCK_THRESH     RW   0x0100     lock window on abs(e), 1/256 sample
0x0C    FREQ_NOW_HI     RO   0x0000     frequency word in use bits 31:16;
                                        a read holds bits 15:0
0x0D    FREQ_NOW_LO     RO   0x0000     bits 15:0 held by the last HI read
0x0E    PHASE_ERR       RO   0x0000     last phase error e, saturated to 16 bits
0x0F    FILL            RO   --         8:0 coarse buffer distance in samples
0x10    COEF_ADDR       RW   0x0000     7:0 phase, 10:8 tap (0 to TAPS - 1),
                                        12 bank (1 = B)
0x11    COEF_DATA       RW   --         coefficient at COEF_ADDR
0x12    BANK            RW   0x0000     write: 0 swap, 1 set A valid,
                                        2 set B valid; read: 0 live bank,
                                        1 A valid, 2 B valid, 3 swap_busy
0x18    LOG_ADDR        RW   0x0000     7:0 log read pointer
0x19    LOG_DATA_HI     RO   --         log word at LOG_ADDR bits 31:16;
                                        a read holds bits 15:0
0x1A    LOG_DATA_LO     RO   --         bits 15:0 held by the last HI read;
                                        a read increments LOG_ADDR
0x1B    LOG_WPTR        RO   0x0000     7:0 next log write index,
                                        8 log has wrapped
======= =============== ==== ========== =======================================

ID reads 0xA5C0 on the eight-tap block and 0xA5C6 on the six-tap part.
A loader must read ID before it loads coefficients, because the two parts
take a different number of words per phase (Section 3.1).

Reading STATUS clears reacquired after it is returned. reacquired is set
by a fill fault.

STATUS.locked (bit 0) is the lock monitor's locked bit (specification,
Section 4.6) while the NCO is tracking (bit 1), and 0 otherwise. The
monitor's bit is registered in the loop region, whose clock stops one edge
after run falls. It is still set then, so in releases 1.0 and 1.1 bit 0
read 1 with bit 1 at 0 for the whole stop, and fell only at the next edge
of the loop clock (a restart, or a LOG_DATA_HI read with run at 0).

lock_lost (bit 8) records that bit 0 has fallen since the last STATUS read
returned it. Where bit 0 falls at clk_bb edge E, for any reason (an error
above LOCK_THRESH, 4096 cycles without a used marker, or leaving tracking,
run falling included), lock_lost is set at edge E + 1. A STATUS read taken
at edge A (Section 2.2) returns the bits as they were before A, and clears
lock_lost at A unless it is set at A. A read taken at edge E + 1 therefore
returns the bit as it was (0 after an earlier read) and leaves it set, and
the next read returns 1. lock_lost reads 0 after rst_bb_n, and bit 8 was
reserved and read 0 in releases 1.0 and 1.1. rst_link_n and rst_ring_n do not clear it, though
a link reset that stops the markers sets it through the silence limit. A
loss and the relock that follows can both fall between two reads, since
the monitor relocks after 8 used markers (with markers 16 clk_link cycles
apart, about 0.93 us at 137.5 MHz and 0.82 us at 156.25 MHz), so a host that
polls STATUS learns of every loss only from this bit. Eight used markers
are the least. After a silence that drops the lock, at up to 300 ppm,
a host that polls STATUS from the markers' return reads locked by the
26th used marker with KP 0x2345, KI 0x0467, LOCK_THRESH 0x180 and markers
32 samples apart (specification, Section 4.6). Lower gains relock later. link_active is 1 while clk_bb sees the link out of reset
and the coarse pointer has stepped within the last 63 clk_bb cycles. The
first pointer value synchronized after rst_bb_n is not a step, so
link_active stays 0 after rst_bb_n while the link is stopped. FILL is
registered in the loop region (specification, Section 6.1), whose clock
runs while run is 1 and during a LOG_DATA_HI read, and is gated off in
idle to save power. With run at 0 FILL therefore holds the distance taken
at the last edge of that clock. It reads 0 after rst_bb_n, and otherwise
the distance when run fell or at the last log read, which uses the index
held since run fell. The
sampling uncertainty of the marker crossing moves e by 256 at each slip of
the two clocks' phase, so LOCK_THRESH should be set above 0x100 (0x180 is
used in verification). Writes to FREQ_INIT,
FMIN and FMAX take effect at the next acquisition, and in open loop at once.
decim must only be changed while run is 0 and takes effect within four
clk_link cycles. Reserved bits read as 0 and ignore writes.

3.1 Coefficient access
----------------------

COEF_DATA reads or writes the 16-bit two's complement coefficient of the tap
and phase in COEF_ADDR, in the bank that bit 12 selects. A phase has TAPS
taps: eight on the eight-tap block and six on the six-tap part. After each
accepted COEF_DATA access COEF_ADDR advances to the next tap, and after the
last tap (7, or 5 on the six-tap part) to tap 0 of the next phase (phase 255
wraps to 0, the bank bit is kept). On the six-tap part a COEF_ADDR write may
set the tap field to 6 or 7, but every COEF_DATA access then answers
REFUSED, reads 0, writes nothing and keeps COEF_ADDR. A full bank is
256 x TAPS words: 2,048 on the eight-tap block and 1,536 on the six-tap
part. An eight-tap loader on the six-tap part gets OK for every word, but
from the seventh word on each lands in another phase than meant, and the
last 512 overwrite phases 0 to 85. A write clears the valid bit of its bank. A bank becomes
valid only by a BANK write with its set-valid bit.

3.2 Bank swap
-------------

A BANK write with bit 0 set asks for the standby bank to become live. The
swap is made before it is broken and ends within 16 clk_bb cycles, after
which swap_busy reads 0. No output sample uses a coefficient word that was
not read for its own phase from the bank that was live when its phase
address was issued.

The output at clk_bb edge A + 15, where A is the edge at which the BANK
write is taken (Section 2.2), is the first filtered with the incoming
bank. Every output before it uses the outgoing bank, and every output from
it on the incoming bank. Counted from the first clk_bb edge after clk_ring
edge k + 2 as edge 1, the first output of the incoming bank therefore
leaves at edge 20 or 21.

3.3 Refused accesses
--------------------

Table 5 gives the outcome wherever requests meet on one register or memory.

Table 5. Conflicts and their outcomes

=================================================== =========================
Case                                                Outcome
=================================================== =========================
COEF_DATA to the live bank while run is 1           REFUSED, address kept
COEF_DATA to either bank while swap_busy            REFUSED, address kept
COEF_DATA with tap 6 or 7 (six-tap part only)       REFUSED, address kept
BANK swap while swap_busy                           REFUSED
BANK swap to a bank that is not valid               REFUSED
BANK set-valid of the live bank while run is 1      done (no effect on data)
BANK write that sets the standby bank valid and     done
asks for the swap
write to a read-only register                       REFUSED
LOG_DATA_HI read in the cycle a log entry is        entry written first, read
written                                             one cycle later, OK
LOG_DATA_HI read while log_freeze is 0              OK, the word may be
                                                    overwritten at any marker
STATUS read at the edge that sets reacquired or     returns the bit as it
lock_lost                                           was, the bit stays set
any request while clk_bb is in reset                RESET
=================================================== =========================

With run at 0 both banks may be loaded and read. The live bank after reset
is A.

3.4 Log
-------

Each used marker in tracking writes one 32-bit word to the log at LOG_WPTR,
unless log_freeze is 1, and LOG_WPTR advances, wrapping from 255 to 0. Bits
31:24 hold the sequence number of the used marker (used markers in tracking
since rst_bb_n, modulo 256) and bits 23:0 the phase error e, sign-extended.
With log_freeze at 1 no word is written and LOG_WPTR holds. A marker taken
at the edge A of a CONTROL write that clears run is used or ignored, which
is free, and one taken after A is ignored.
