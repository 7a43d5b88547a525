.. ====================================================================
.. r20_release.rst
.. Release 1.2 with planted faults, from a clean checkout
.. ====================================================================

=========================================
R20 Release 1.2 with Its Planted Faults
=========================================

Sign-off's mutant draws put no mutant into the logic of release 1.2, so
commit 68977ab adds four planted faults of it to the change's
configuration. Each is made by a one-line edit of the patched copy's
register file, and the bench must fail on it. The release run of R19
was then repeated in a fresh clone of 68977ab on 8 threads:
``make signoff SIGNOFF_ARGS=--release``, ``make handoff``, ``make
check-handoff`` and ``make check-handoff-fails``. Release 1.1's final
DEF and the change's final DEF are byte for byte those of R16 and R18.
The sign-off part took 31 minutes, and the views and their checks 5.

::

    SIGNOFF PASS dimity_asrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dimity_asrc_eco1: 31 passed; not applicable: lock, rebuilt, levels

Table 1 gives the faults and the bench run that caught each.

Table 1. Planted faults of the change

===================== ======================================= =========================================
Fault                 Edit of the register file                Caught by
===================== ======================================= =========================================
status_bit0_stale     bit 0 reads locked alone, as in 1.1     ring run (stale_lock): STATUS 0x0181 reads
                                                              locked without tracking, 10 errors
lock_lost_set_on_rise lock_lost set on any change of bit 0    track_plus: lock_lost 1 where 0 is
                                                              expected after the markers return
lock_lost_clear_wins  a STATUS read in the cycle of the set   ring run (lock_lost): the read at the set
                      clears the bit                          cleared it, next read 0x0082
lock_lost_reset_high  lock_lost reset to 1                    open_loop: STATUS after reset 0x0180
===================== ======================================= =========================================

Every other figure equals R19's: worst setup +0.915 ns at slow in func,
worst hold +0.067 ns at fast in both modes, the clk_bb window 2.036 to
2.550 ns, 0 cells added, removed, resized or moved, the frozen layers,
pins and clock trees unchanged, the region table equal to
runs/clock_regions.rst, and the abstract's 112 pins equal to release
1.1's. Both configurations caught 27 of 30 mutants and 20 of 20 control
mutants; control mutant 94, which survived in R19, was proved equivalent
here. Every own check passed on both layouts, the scan function run on
the change's layout checking 23,056 outputs, and ``make
check-handoff-fails`` found each planted fault of the views.

Not run: the kit's density rules and, under the release bars, the kit's
extra DRC rules, which R18 ran on this layout.
