.. ====================================================================
.. r38_release.rst
.. Release 3.0 from a clean checkout, both parts
.. ====================================================================

===============================================
R38 Release 3.0, Clean Checkout, Both Parts
===============================================

Release 3.0 is commit a0d88f1. A clean clone of it, with an empty build
folder and beside the specification's lock, ran ``make signoff
SIGNOFF_ARGS=--release`` on eight threads (55 minutes for the three
configurations with their own checks), then ``make handoff``, ``make
check-handoff`` and ``make check-handoff-fails`` for each part, the
failing twins, ``make path-classes``, ``make bench-sweep`` for each part,
``make spare-trial`` and ``make signoff-spare-trial``. The flow rebuilt
both layouts from synthesis. The eight-tap final DEF equals release
2.2's byte for byte (md5 20a5188c), and the six-tap final DEF equals
that of runs R37 (md5 3243466b).

All three configurations gave SIGNOFF PASS with the release bars, and
every own check passed for each. A first start of this run, on commit
aff29b4, was stopped after three minutes to add the proof against
release 2.2 to the eight-tap block's own checks.

1 Sign-off
==========

Report excerpts::

    PASS  mutants      2 of 2 items passed, 822 s
            all 93.333 % (at least 85), 28 of 30 caught
            control 100 % (at least 70), 20 of 20 caught
    figures: ... synth_cells=33646 power_mw=59.593 period_ns=7.2727 setup_slack_ns=1.3202 hold_slack_ns=0.067436
    SIGNOFF PASS dimity_asrc: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 825 s
            all 93.333 % (at least 85), 28 of 30 caught
    figures: ... power_mw=71.553 period_ns=6.4 setup_slack_ns=0.44755 hold_slack_ns=0.067436
    SIGNOFF PASS dimity_asrc_156m: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  mutants      2 of 2 items passed, 682 s
            all 90 % (at least 85), 27 of 30 caught
            control 100 % (at least 70), 20 of 20 caught
    PASS  ir           2 of 2 items passed      VDD 0.11058 %, VSS 0.065 %
    figures: ... synth_cells=26686 die_area_um2=1.924e+06 power_mw=52.429 period_ns=7.2727
             setup_slack_ns=0.8018 hold_slack_ns=0.026876
    SIGNOFF PASS dimity_asrc_t6: 31 passed; not applicable: frozen, rebuilt, levels

Table 1 gives the figures of each configuration.

Table 1. Release 3.0

===================== ============ ============ ============
Figure                dimity_asrc  _156m        _t6
===================== ============ ============ ============
Setup, slow (ns)      +1.320       +0.448       +0.802
Hold (ns)             +0.067       +0.067       +0.027
Power, workload (mW)  59.59        71.55        52.43
IR drop VDD, VSS      0.087, 0.055 0.099, 0.062 0.111, 0.065
Coverage, lines, br.  99.6, 99.5%  99.6, 99.3%  99.5, 99.3%
Mutants, all, control 28, 20       28, 20       27, 20
===================== ============ ============ ============

The eight-tap figures equal run R35's but for the mutant draws, which
moved where coef_store's text changed (run R36). The own checks of the
eight-tap block now include ``make equivalence-release22``, which
proved the placed netlist equal to release 2.2's RTL at both grades,
and whose twin found a copy with another ID.

2 Hand-off and twins
====================

Table 2 gives the steps after sign-off, with their times.

Table 2. Steps after sign-off

================================== ====== =======
Step                               Result Time (s)
================================== ====== =======
make handoff                       pass   118
make check-handoff                 pass   226
make check-handoff-fails           pass   54
make PART=t6 handoff               pass   77
make PART=t6 check-handoff         pass   106
make PART=t6 check-handoff-fails   pass   34
check-grade-sdc-fails              pass   4
check-grade-design-fails           pass   1
equivalence-release-fails          pass   37
equivalence-release22-fails        pass   34
check-assertions-fails, both parts pass   31
power-events-fails                 pass   4
power-breakdown-fails, both parts  pass   19
own checks' twins, six-tap part    pass   181
path-classes                       pass   5
bench-sweep, eight taps            432/432 155
bench-sweep, six taps              432/432 124
spare-trial                        pass   14
signoff-spare-trial at a0d88f1     error  155
signoff-spare-trial at 4e71503     pass   2919
================================== ====== =======

Both sweeps ran every entry at nine periods from 6.10 to 7.40 ns with
seeds 1 to 4. Relock took 9 to 23 used markers at eight taps and 9 to
22 at six. Both final DEFs had the same digests after every step.

The spare trial's two configurations at commit a0d88f1 did not include
the eight-tap coefficient macro file that release 3.0 split from the
shared settings, so their design check could not elaborate the 256x64
wrapper and every check that reads the layout stopped::

    ERROR design       11 of 12 items passed, 1 s
            error ports: the RTL does not elaborate: %Error-MODMISSING: rtl/sram_1p_256x64.sv:23:3:
            Cannot find file containing module: 'RM_IHPSG13_1P_256x64_c2_bm_bist'

Commit 4e71503 adds the file to both, and ``make signoff-spare-trial``
ran again in the same checkout on the same trial layout: both gave
SIGNOFF PASS with every frozen item unchanged, and their layout checks
passed::

    SIGNOFF PASS dimity_asrc_spare_trial: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dimity_asrc_156m_spare_trial: 32 passed; not applicable: rebuilt, levels

The six-tap power by kind, unit and macro access is
runs/power_r38_dimity_asrc_t6.rst. Its coefficient banks are read 51.2
times per 1,000 cycles on the workload, and its buffers 500.1 times.

3 Not run
=========

The six-tap part has no spare trial and no path-class table. CI's run
of the landing checks, from a clean clone with an empty HOME, passed 25
of 25 steps in 10.1 minutes on commit a0d88f1, beside this run, and in
8.6 minutes on commit 4e71503.
