r37 Release 1.5: release run from a clean checkout
=================================================

A clean clone of commit a1bbdc2 ran ``make handshake-signoff SIGNOFF_FLAGS=--release PNR_THREADS=8 SIGNOFF_CORES=12``
in an empty build folder, from 04:39 to 05:09, and ended with exit 0. It built the patched copies of 1.4 and 1.5, laid
out 1.4 afresh as the ECO's start, ran the ECO, wrote the views, ran every own check of 1.5 and then the sign-off. Both
routed DEFs came out bit for bit their released ones:

.. code-block:: text

   sram_gating-check-def: build/sram_gating/final.def against eco/release_1.4.md5
   build/sram_gating/final.def: OK
   handshake-check-def: build/handshake/final.def against eco/release_1.5.md5
   build/handshake/final.def: OK

The own checks passed as in r36 (scan chains of 1,677 to 1,679 flops, SLVT 16.6%, fanout 24, both proofs EQUIVALENT,
four-state runs). The sign-off ended:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 142 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  gatesim      24 of 24 items passed, 625 s
   PASS  equiv        6 of 6 items passed, 649 s
   PASS  faults       24 of 24 items passed, 358 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS coypu_rcb_handshake: 31 passed; not applicable: lock, antenna, levels

Its figures equal those of r36, which the record check compared with ``runs/signoff.csv``. The clone had no locked
files beside it, so lock was not applicable there; ``signoff lock`` passes in the work tree. Releases 1.0 to 1.3 were
not rebuilt in this run, and no sign-off of 1.4 ran in it: 1.4 is held to its released DEF as the ECO's start.

The CI command then failed on a clean clone of 5ddb5fe after 11.6 minutes, since its targets build 1.5 before its
checks and the change count of 1.5 ran before the rebuilt 1.4 DEF that it reads existed:

.. code-block:: text

   layout_changes: FAIL: [Errno 2] No such file or directory: 'build/sram_gating/final.def'

The release run had built that DEF first only because of the order of its targets. Commit 1212244 makes the count wait
for it. The same clone, after ``git pull`` to 1212244, ran the release target again with the sign-off on eight
threads from 05:34 to 06:02. Every stage whose inputs were unchanged was kept, both DEFs matched again, and it ended:

.. code-block:: text

   PASS  faults       24 of 24 items passed, 454 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS coypu_rcb_handshake: 31 passed; not applicable: lock, antenna, levels

The CI command passed on a clean clone of 1212244 with an empty HOME in 15.1 minutes, run beside that resumed release
run.
