.. ====================================================================
.. r21_release_equivalence.rst
.. RTL proved equal to release 1.2's patched copy
.. ====================================================================

==================================================
R21 RTL Equal to Release 1.2's Patched Copy
==================================================

Release 1.2 is the rtl/ of commit 68977ab with the rtl/ hunk of
``eco/lock_lost.patch`` from the same commit, which changes
``rtl/reg_file.sv`` alone. Commit eb46792 writes that change into rtl/.
Run R21 proves the RTL of eb46792 equal to the patched copy, with every
register's next state and every output compared. ``make
equivalence-release`` takes the copy from the history (``git archive``
of rtl/, the patch from ``git show``, its rtl/ hunks applied by ``patch
-p1`` in the build folder), so it runs only in a clone that holds commit
68977ab. In a clone of depth 1 it stops before any work::

    release 1.2's commit 68977ab is not in this clone's history, as in a shallow clone: run git fetch --unshallow

Proof
=====

The two descriptions can't be compared directly, because the
equivalence tool takes a gate-level netlist as the second design. Both
copies are therefore synthesized by the frozen synthesis script, which
keeps every register under its own name and polarity, and each run also
writes its RTL as read, in word-level cells, with every register under
the name of its flip-flop in the netlist. The netlist of the patched
copy (32,905 cells, 4,153 flip-flops) is byte for byte the reference
netlist of release 1.2's sign-off in run R20. Two
proofs are run against it, each pairing registers one to one by name
and comparing them from the first clock on:

1. the patched copy as read against its own netlist, which shows that
   the netlist is the patched copy,
2. the RTL of eb46792 as read against the same netlist.

Both end on one netlist with one set of register names, so every
register's next state and every output of the RTL equals the patched
copy's. The three clocks are listed and scan_en is held at 0, as in the
flow's proof. Table 1 gives the points that each proof compared. None
was left open or dropped on either side.

Table 1. Points compared in each proof

======================================================= ========
Points                                                  Count
======================================================= ========
Registers paired by name, clock-gate latches included   4,158
Inputs of these registers, three of each                12,474
Outputs of the block, scan_out included                 51
Pins of the seven memories, compared as boxes           1,898
Total                                                   14,423
======================================================= ========

A proof against a reference of the RTL with registers free was tried
first and passed, but it compares only the outputs and the memory pins,
and registers of that reference can't be paired by name. The tool's
own lines are quoted in ``tools/README.rst``.

Results
=======

``make equivalence-release equivalence-release-fails`` ran on 4 threads
in a fresh clone of eb46792 with these targets added, and again in the
working tree. Table 2 gives the proofs, with the wall times of the
working tree's run.

Table 2. Proofs of run R21

================================= ================================== ========
Proof                             Result                             Wall
================================= ================================== ========
Patched copy against its netlist  equal, register by register        8.1 s
RTL against that netlist          equal, register by register        8.1 s
Planted copy against that netlist differs at u_regs.lock_lost        5.7 s
================================= ================================== ========

Each synthesis took about 4 s, ``equivalence-release`` 25 s in all and
``equivalence-release-fails`` 14 s. The second target copies the RTL
and makes lock_lost set on any change of the reported bit instead of
its fall (``locked_reported_last ^ locked_reported`` in
``rtl/reg_file.sv``). The proof found the next state of
u_regs.lock_lost different in the first frame and ended as not
equivalent, and the target requires both that ending and that register
named as the difference. The same target failed when the edit was
replaced by an equal rewrite of the set condition
(``~(~locked_reported_last | locked_reported)``), which the proof found
equal, and when the edit matched no line. With the planted edit in the clone's own rtl/,
``equivalence-release`` failed at its second proof.

Not checked
===========

The 17 files of rtl/ are today byte for byte those of the patched copy,
so the proof shows no more than a file comparison would. It matters
for later changes of rtl/, and the runs above show that it decides both
ways. Registers pair by name, so a change that renames, merges or
retimes registers leaves the proof without an answer and the target
fails. Such a change needs a proof of its own.

Glitches on clocks and clears and the crossings between the three
clocks are not looked for, as in the flow's proof, and are left to
sign-off. Scan mode is not compared, and scan_out is tied low in both
copies. Both copies are read by the one synthesis program, so a
misreading of the text common to both would not show here. Both
copies take the file list of the current design.json, which equals the
patched copy's. The layout is not part of this run, since ``make
equivalence`` proves the placed netlist against the RTL.
