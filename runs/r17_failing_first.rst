.. ====================================================================
.. r17_failing_first.rst
.. Lock-loss tests on release 1.1's register file
.. ====================================================================

=========================================
R17 Lock-Loss Tests on Release 1.1
=========================================

Release 1.2 corrects STATUS.locked during a stop and adds the sticky
STATUS.lock_lost (interface specification, Section 3). Before the RTL
was changed, the new bench cases were run on release 1.1's register file
to show the two faults that the change answers. The bench is that of
``eco/lock_lost.patch`` (commit e9555ae). The RTL was the patched copy
with ``rtl/reg_file.sv`` put back to release 1.1's. The runs used seed 1
and the clk_bb period of 7.2727 ns, built by Verilator with the options
of sign-off's bench build, and gave the same lines in the simulator.

Stale lock bit
==============

``+test=stale_lock`` locks the loop, writes CONTROL with run at 0 and
reads STATUS three times over 500 cycles, then restarts, and then stops
again and reads LOG_DATA_HI. It failed with 11 errors, among them::

    ERROR 24131.3 ns: STATUS 0x0081 reads locked without tracking
    ERROR 29171.3 ns: 500 cycles with run 0: STATUS 0x0081, locked 0 and lock_lost 0 expected
    ERROR 30611.3 ns: restart: bit 0 went from 1 to 0, and no loss was reported
    ERROR 37891.3 ns: LOG_DATA_HI read with run 0: bit 0 went from 1 to 0, and no loss was reported
    ERROR 46531.3 ns: restart before a read: STATUS 0x0080, locked 0 and lock_lost 1 expected

Release 1.1 reads locked 1 with tracking 0 (0x0081, with link_active)
through the whole stop. The loop region's clock passes one edge after
run falls, at which the NCO leaves tracking, and then stops with the
lock monitor's bit still set. The next loop edge, of a restart or of a
LOG_DATA_HI read with run at 0, clears it although no lock was
acquired, and a stop followed by a restart before any read leaves no
trace.

Missed loss
===========

``+test=missed_loss`` locks the loop and reads STATUS (0x0083: locked,
tracking, link_active). The link then stalls 3 samples before one marker
and runs a quarter faster until it has caught up, so that exactly one
used marker sees an error above LOCK_THRESH (0x180). The loop relocks
after 8 markers, and the log shows 1 of 17 errors above the threshold.
The test failed with one error::

    ERROR 57651.3 ns: missed loss, after the step: STATUS 0x0083, locked 1 and lock_lost 1 expected

Both reads return 0x0083, and nothing in STATUS shows the loss.

Other runs
==========

The new checks of bit 8 in the existing runs also failed on release
1.1: open_loop (1 error), track_plus and track_minus (3 each, at the
reads around the 4096-cycle silence) and starve (2). The other seven
runs passed.

The scan function run holds bits 8 to 15 reserved. On the change's
layout with release 1.1's scan function bench (the copy patched with
the RTL alone) it failed at its open-loop read, where lock_lost is set,
as design review RR-5 predicts::

    ERROR 1696511.3 ns: STATUS reserved bits 0x0192
    FAIL scan function: 1 errors

The patched scan function bench predicts bits 0 and 8 from the log, and
on release 1.1's layout it fails there for the opposite reason::

    ERROR 1817311.3 ns: open loop: STATUS 0x0092, from 78 logged errors locked 0 and lock_lost 1

Fix
===

STATUS bit 0 reads locked AND tracking, and lock_lost is set at the
clk_bb edge after bit 0 falls, cleared after a STATUS read returns it,
the set winning (specification, Section 14). On the patched RTL every
bench run passes, with these results of sign-off's bench, coverage and
mutant checks on the patched copy:

Table 1. Bench figures before and after the change

==================================== ============= ==============
Figure                               Release 1.1   Patched RTL
==================================== ============= ==============
Bench runs passing                   12 of 12      12 of 12
stale_lock and missed_loss errors    11 and 1      0 and 0
Sum of the runs' times (Verilator)   16.8 s        17.3 s
Line coverage                        99.54%        99.55%
Branch coverage                      99.47%        99.48%
Mutants caught, all and control      27/30, 20/20  27/30, 19/20
==================================== ============= ==============

Sign-off takes at most twelve bench runs, so the three new cases run one
after the other inside the ring run (``+test=ring,stale_lock,
missed_loss,lock_lost``). The mutant draws put no mutant into the new
logic, so 22 mutants of it were made by hand (set and clear order, reset
values, a clear on writes or other addresses, the bit's position and the
reported bit's terms), and the bench caught all 22. The control survivor
is mutant 94 of the log-done condition, as in run R15.

Not checked
===========

A stop cannot be swept edge by edge across a STATUS read, because a
read follows the CONTROL write's response by tens of edges. The
marker-driven loss is swept edge by edge instead. A link reset drops
tracking within about 20 cycles, so the bench's link-reset loss comes
from leaving tracking, and the silence limit is covered by the
track_plus and track_minus runs. Bit 8 is not checked at the reads that
poll for lock and at starve's read during random stalls.
