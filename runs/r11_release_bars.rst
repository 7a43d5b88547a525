.. ====================================================================
.. r11_release_bars.rst
.. Release 1.0 with sign-off's release bars
.. ====================================================================

=====================================
R11 Release 1.0 with the Release Bars
=====================================

``make signoff`` ran in a fresh clone of commit 0f26e41 with sign-off's
release bars (SIGNOFF_ARGS=--release), followed by ``make handoff`` and
``make check-handoff``. Against R10 the commit adds only documents, the
run records and the per-region table in the hand-off target. Sign-off
with the own checks took 19.6 minutes, the views 42 s.

Report excerpt::

    signoff 1.6d: dimity_asrc (block, ihp-sg13g2)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 621 s
    PASS  drc          3 of 3 items passed, 617 s
    figures: ... synth_cells=32811 cell_area_um2=5.8706e+05 wire_length_um=2.152e+06
             power_mw=78.043 period_ns=7.2727 setup_slack_ns=1.126 hold_slack_ns=0.054201
    SIGNOFF PASS dimity_asrc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The layout and every figure equal those of R10, so the build repeats
exactly from a clean checkout. The release bars leave out the kit's
extra DRC rules at this size, which R09 and R10 ran with no marker. Every
own check passed as in R10, and the checks of the views passed, the new
per-region check among them::

    PASS regions: the table matches
    CHECK HANDOFF EXIT 0
