.. ====================================================================
.. runs.rst
.. Table of layout runs
.. ====================================================================

====
Runs
====

Table 1 lists every run that decided something, at the slow corner in
func mode. Records of each are beside this file. From run R28 the WNS is
that of the 156.25 MHz grade, and the 137.5 MHz grade's is in the run's
record.

Table 1. Runs

===== ========= ============ ========= ========= ========= ======== ===== ========== ===================
Run   Commit    Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2) Note
===== ========= ============ ========= ========= ========= ======== ===== ========== ===================
R01   2c4da3f   placement    +0.578    0         --        --       --    --         six taps, 26,924 cells
R02   9646bce   placement    +0.788    0         -0.591    --       --    569,293    eight taps, 32,882 cells
R03   0c70925   sign-off     +0.977    0         +0.052    0        0     593,991    first GDS, 234 hold cells
R04   4fcbd58   sign-off     +0.977    0         +0.052    0        0     593,991    crossings listed, IR 0.089%
R05   02b0087   sign-off     +0.977    0         +0.052    0        0     593,991    clean checkout, SIGNOFF OPEN
R06   c264ca6   timing       +1.126    0         +0.016    0        0     568,693    clock slew 0.170 ns of 0.20
R07   ce65d3a   detailed     +1.119    0         +0.051    1        0     571,661    density 0.45, not kept
R08   9e67f59   drc, lvs     +0.982    0         +0.186    0        0     --         72,517 decap cells, clean
R09   ce65d3a   sign-off     +1.126    0         +0.016    0        0     586,737    SIGNOFF PASS, recorded
R10   dd32409   sign-off     +1.126    0         +0.054    0        0     587,060    release 1.0, clean checkout
R11   0f26e41   sign-off     +1.126    0         +0.054    0        0     587,060    release bars, equal to R10
R12   f4b102c   eco trial    +1.126    0         +0.132    0        0     591,264    ECO at 0.12 ns hold margin
R13   a12e1e8   sign-off     +1.120    0         +0.058    0        0     587,067    release 1.0, clean checkout
R14   e1eee79   sign-off     +0.915    0         +0.067    0        0     597,914    metal-only spare trial, PASS
R15   e1eee79   sign-off     +0.915    0         +0.067    0        0     597,914    release 1.1 build, recorded
R16   368032a   sign-off     +0.915    0         +0.067    0        0     597,914    release 1.1, clean checkout
R17   e9555ae   bench        --        --        --        --       --    --         lock-loss tests fail on 1.1
R18   e9555ae   sign-off     +0.915    0         +0.067    0        0     597,914    release 1.2 change, recorded
R19   842fa21   sign-off     +0.915    0         +0.067    0        0     597,914    release 1.2, clean checkout
R20   68977ab   sign-off     +0.915    0         +0.067    0        0     597,914    release 1.2 with faults, clean
R21   eb46792   equivalence  --        --        --        --       --    --         RTL equals 1.2's copy
R22   af9dcaf   bench        --        --        --        --       --    --         12 of 12 at 6.4 ns
R23   e9bc8aa   clock tree   +0.421    0         +0.091    --       --    597,545    6.4 ns trial, no path misses
R24   e9bc8aa   final        +1.323    0         +0.079    0        0     600,962    window margins 93 and 92 ps
R25   af9dcaf   sign-off     +1.321    0         +0.057    0        0     600,962    release 1.3 build, recorded
R26   af9dcaf   sign-off     +1.321    0         +0.057    0        0     600,962    spare trial, frozen, recorded
R27   d5484eb   sign-off     +1.321    0         +0.057    0        0     600,962    release 1.3, clean checkout
R28   46aff72   sign-off     +0.465    0         +0.075    0        0     605,179    2.0 build at 6.4 ns, recorded
R29   bbd0ae0   sign-off     +0.465    0         +0.075    0        0     605,179    spare trial, both grades
R30   5998054   sign-off     +0.465    0         +0.075    0        0     605,179    release 2.0, clean checkout
R31   853029e   sign-off     +0.448    0         +0.067    0        0     599,224    2.1 build, recorded, 156 open
R32   dfcd18d   sign-off     +0.448    0         +0.067    0        0     599,224    spare trial, both grades
R33   8ef08bb   sign-off     +0.448    0         +0.067    0        0     599,224    release 2.1, clean, 156 fail
R34   ed4eec6   bench        --        --        --        --       --    --         output checks, 432-run sweep
R35   6bd9772   sign-off     +0.448    0         +0.067    0        0     599,224    release 2.2, clean, both pass
R36   02d2bca   bench        --        --        --        --       --    --         one bench for six and eight taps
R37   61e4e04   sign-off     +0.802    0         +0.027    0        0     495,108    six-tap part, first layout
R38   a0d88f1   sign-off     +0.802    0         +0.027    0        0     495,108    release 3.0, clean, all pass
R39   545dfb5   ECO          +0.369    0         +0.076    0        0     611,810    slow-extraction window
R39   545dfb5   ECO          +1.152    0         +0.078    0        0     496,041    six-tap part, the same
R40   0fa88c2   sign-off     +0.369    0         +0.068    0        --    611,810    recorded, 17 groups each
R40   0fa88c2   sign-off     +1.152    0         +0.074    0        --    496,041    six-tap part, recorded
R41   4c9b1c7   sign-off     +0.369    0         +0.068    0        0     611,810    release 3.1, clean, all pass
R41   4c9b1c7   sign-off     +1.152    0         +0.074    0        0     496,041    six-tap part, the same
===== ========= ============ ========= ========= ========= ======== ===== ========== ===================

Hold before the clock tree is with ideal clocks. Area is placed cell
area without the macros (614,744 um2). WNS and hold of R06 are sign-off's
(hold at the fast corner in shift mode). R07 gives the final stage's own
figures, with hold at the fast corner. R08 gives the final stage's slow
corner figures, and only its DRC, LVS and antenna were judged by sign-off.
From run R37 the six-tap part's rows give its own figures at 137.5 MHz,
with area without its macros (525,421 um2). R38's eight-tap figures
equal R35's. R40 ran the groups of sign-off that give figures, and run
R41 judged every check with the release bars.
