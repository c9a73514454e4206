r28 Release 1.3: release run from a clean checkout
==================================================

A fresh clone of commit 58fed77, with no build folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8``
from 02:26 to 05:15, with the CI run of the same commit beside it for its first 23 minutes. It rebuilt the four
releases and held each routed DEF to its sum:

.. code-block:: text

   check-release-def: build/coypu_rcb/final.def against eco/release_1.0.md5      build/coypu_rcb/final.def: OK
   overrange-check-def: build/overrange/final.def against eco/release_1.1.md5    build/overrange/final.def: OK
   lowpower-check-def: build/lowpower/final.def against eco/release_1.2.md5      build/lowpower/final.def: OK
   fast-check-def: build/fast/final.def against eco/release_1.3.md5              build/fast/final.def: OK

and the four sign-offs ended:

.. code-block:: text

   SIGNOFF PASS coypu_rcb: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS coypu_rcb_overrange: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS coypu_rcb_lowpower: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF FAIL coypu_rcb_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, faults;
   not applicable: lock, antenna, levels

The clone stood outside the folder that holds the locked files, so the lock check had nothing to compare there.
``signoff lock`` in the work tree at the same files gave ``LOCK PASS`` (107 of 107 locked files equal, no pending row
off the locked list). With ``--release`` nothing may be open, so the five items of ``tb/pending`` count as failures on
1.3, and the record check of 1.3 passed 18 of 18 against r27. Releases 1.0, 1.1 and 1.2 stay signed off, and release
1.3 is not.

The own checks of each release passed in the same run: the floorplan checks, flow results (14 of 14 each), scan shift
(1,648 to 1,649, 1,649 to 1,662, 1,676 to 1,677 and 1,673 to 1,674 flops a chain), cell mix and fanout (SLVT 22.3%,
22.3%, 14.6% and 17.6%), the early sign-offs and the equivalence proofs of every netlist.

``make`` exited with 2 at that last sign-off. Release 1.3 is commit 58fed77, with the documents of this record, and it is
not signed off.
