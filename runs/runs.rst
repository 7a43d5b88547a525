.. ====================================================================
.. runs.rst
.. Table of layout runs
.. ====================================================================

====
Runs
====

Table 1 lists every run that decided something, at the slow corner in
func mode. Records of each are beside this file.

Table 1. Runs

===== ========= ============ ========= ========= ========= ======== ===== ========== ===================
Run   Commit    Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2) Note
===== ========= ============ ========= ========= ========= ======== ===== ========== ===================
R01   2c4da3f   placement    +0.578    0         --        --       --    --         six taps, 26,924 cells
R02   9646bce   placement    +0.788    0         -0.591    --       --    569,293    eight taps, 32,882 cells
R03   0c70925   sign-off     +0.977    0         +0.052    0        0     593,991    first GDS, 234 hold cells
R04   4fcbd58   sign-off     +0.977    0         +0.052    0        0     593,991    crossings listed, IR 0.089%
R05   02b0087   sign-off     +0.977    0         +0.052    0        0     593,991    clean checkout, SIGNOFF OPEN
===== ========= ============ ========= ========= ========= ======== ===== ========== ===================

Hold before the clock tree is with ideal clocks. Area is placed cell
area without the macros (614,744 um2).
