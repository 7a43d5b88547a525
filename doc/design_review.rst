.. ====================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. ====================================================================

========================
Dimity-ASRC Design Review
========================

1 Findings
==========

The plan was reviewed by working concrete cases through it: budgets,
pin counts, clock and power plans, and the design's own hazards. Table 1
gives each fault that was shown with a failing case, its severity, the fix
now in the specification, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``).

Table 1. Findings

===== ============================================= ======== ===================================================== ==========================================
Id    Failing case                                  Severity Fix or reason for none                                Covered by
===== ============================================= ======== ===================================================== ==========================================
DR-1  Bank swap at edge k: both gate enables        serious  Make-before-break swap: the incoming gate opens and   bench test=banks: swap with a phase step
      change at k+1, so up to three samples use              its macros read the same phases, the select moves     inside the swap window, every output
      a stale word or one read for another phase.            three cycles later with the address and reaches the   compared with the model
                                                             data select with the first word read under it, and
                                                             the outgoing gate closes after. Host writes to either
                                                             bank are refused while the swap runs.
DR-2  Host reads of a gated memory get no clock:    serious  Each region's enable includes a pending host access;  bench test=banks (full read-back of the
      a standby-bank read-back or a log read with            the macro access is issued one cycle after the        standby bank), test=log (freeze and read
      run 0 returns stale data, and with run 1 the           enable; the log has its own freeze bit; a log write   with run 0 and run 1, host read meeting a
      log is overwritten during a slow readout.              meeting a host read goes first, the read a cycle on.  log write)
DR-3  Independent resets break the toggle           serious  Each reset reaches the other domains through a        bench test=resets: each reset alone in
      handshakes: a finished request runs again,             synchronizer and acts there as a synchronous clear;   each phase of a ring handshake and a marker
      a request sent during a reset is answered              the edge history follows the synchronized toggle      transfer, at 160 ns, from a random start,
      but never runs, a stale marker fires.                  while the other side is in reset; the ring answers    with an access at the first and third edge
                                                             RESET while clk_bb is in reset; the first marker      after release
                                                             after any reset is discarded.
DR-4  Disabling one channel stops its read          serious  The NCO's carry, phase and index travel on free-      bench test=channels: one channel disabled
      position, so it returns hundreds of samples            clock transit registers; an enabled channel reloads   for random times mid-traffic, I and Q
      behind the other; two enable writes start the          its address from the index and flushes with valid     checked against the model sample by sample
      channels 11 or more cycles apart.                      0; a disabled one clears its outputs first; both
                                                             enables sit in CONTROL.
DR-5  One scan clock on three unbalanced trees:     serious  clk_link and clk_ring trees are built to the same     sign-off timing in shift mode (hold,
      ring-to-register paths miss hold by 1.8 ns             nominal 2.3 ns as clk_bb with root delays of the      clocks) and the insertion script, which
      and port registers spread over 2 ns.                   same buffer types.                                    reports all three trees
DR-6  The SRAM read budget used 0.15 ns of flop     moderate Macro clock pins planned 0.2 ns before their          sign-off slack at slow and fast, with the
      setup (0.30 to 0.33 ns at slow), and macro             registers; about 1,000 delay cells (15,000 um2)       SRAM read and input hold paths quoted in
      input hold of 0.85 to 1.06 ns at slow misses           budgeted for hold.                                    the run record and the hold-cell count in
      by about 0.9 ns on some 630 pins.                                                                            the runs table
DR-7  A block drop of 2.9% plus 1% in the chip's    moderate No change: the block is one level and 3% per rail is  sign-off ir with feed points at the assumed
      TopMetal2 grid gives 3.9% at the cells.                its own budget from its supply pins; the integration  TopMetal2 crossings
                                                             notes state this and the assumed strap pitch.
DR-8  At slow, the 2.7 mm trunk to a channel tap    minor    buf_16 repeaters about every 500 um on double-width   the insertion script on the routed database
      takes 1.3 to 1.5 ns, and far leaves reach              Metal5, local trees budgeted at 0.85 ns, the window   at slow with derates
      2.61 to 2.78 ns with the late derate.                  judged with derates (nominal 2.11 to 2.57 ns).
DR-9  Markers at least 16 clk_link cycles apart     minor    Marker decimation, every (decim + 1)-th marker.       bench test=short_mf: K = 9 with decim 1
      excludes K from 9 to 15 at two octets per
      frame.
DR-10 After a restart or a reset of one domain      minor    Explicit acquisition from a marker's write position   bench test=underrun (run restart, resets)
      the buffer distance is arbitrary and the               minus 256 with the outputs muted; all three resets    and the scan shift simulation followed by
      clamped proportional path recovers one sample          asserted after shift; rst_bb_n invalidates both       resets and a functional run
      per marker; after shift every flop holds scan          banks and the log.
      data.
R2-1  After a link reset, the first marker that     serious  Acquisition counts 20 steps of the coarse write       bench test=underrun: link reset and stall,
      acquires sets the read 256 samples behind a            pointer (at least 280 fresh samples) after the event  no valid output whose data was not written
      write pointer that has written only about 64,          before it takes a marker, and the outputs stay muted  since the event
      so some 192 stale samples leave with valid.            until then.
R2-2  A foreign reset asserted asynchronously       serious  Foreign resets act only as synchronized synchronous   bench test=resets: rst_ring_n during a
      clears flops that feed running logic, so a             clears; held crossing data has no reset; the edge     coefficient write, the bank read back and
      coefficient write can be corrupted.                    history follows the synchronized toggle.              compared
R2-3  With decim 7 and K = 32 the write position    serious  link_rx sends a 5-bit Gray pointer of the write       bench test=underrun: link_valid low just
      reaches clk_bb every 256 cycles, so a stalled          count divided by 16, synchronized in every cycle;     after a used marker, outputs muted before
      writer lets the buffer run empty and wrap              a coarse distance below 32 or above 464 mutes the     the buffer empties, reacquisition when the
      unnoticed.                                             outputs and restarts acquisition.                     data returns
R2-4  A ring request outstanding when rst_bb_n      serious  The ring node keeps an outstanding flag and the       bench test=resets: rst_bb_n in each cycle of
      falls is cleared at both ends and never                header, cleared only by rst_ring_n or the response;   a ring request, exactly one response each
      answered.                                              clk_bb seen in reset answers it once with RESET.
===== ============================================= ======== ===================================================== ==========================================
