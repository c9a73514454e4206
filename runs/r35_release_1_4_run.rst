r35 Release 1.4: release run from a clean checkout
=================================================

A clean clone of this repository ran ``make signoff SIGNOFF_FLAGS=--release`` in an empty build folder, with the
sign-off runs on 14 threads. It started at 16:06 on commit 889e48d and was stopped and resumed three times in the same
clone, each time after ``git pull``, and ended at 19:38 with exit 0, since the make rules reuse every stage whose inputs' content is unchanged:

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - Reason
   * - 16:06
     - 889e48d
     - first start, sign-off on 8 threads
   * - 16:16
     - 889e48d
     - resumed with sign-off on 14 threads, after the 1.0 and 1.1 layouts were built
   * - 16:44
     - 708fed9, then fc3366e
     - the scan shift check had to learn the macro gates (r34). The documents and ``runs/signoff.csv`` with the first
       1.4 rows followed a minute later
   * - 17:08
     - 3e602e9
     - the floorplan check had stopped the run on the macro gates (r34)

Every routed DEF came out bit for bit its released one, the last in the CI run of 3e602e9 as well:

.. code-block:: text

   build/coypu_rcb/final.def: OK      (eco/release_1.0.md5)
   build/overrange/final.def: OK      (eco/release_1.1.md5)
   build/lowpower/final.def: OK       (eco/release_1.2.md5)
   build/fast/final.def: OK           (eco/release_1.3.md5)
   build/sram_gating/final.def: OK    (eco/release_1.4.md5)

The own checks of all five layouts passed, every equivalence proof EQUIVALENT with exit 0. The sign-off runs, in order:

.. code-block:: text

   SIGNOFF PASS coypu_rcb: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS coypu_rcb_overrange: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS coypu_rcb_lowpower: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS coypu_rcb_fast: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS coypu_rcb_sram_gating: 31 passed; not applicable: lock, antenna, levels

With ``--release`` nothing may be open, ``tb/pending`` holds only its locked row, and the record check held each
configuration's figures to ``runs/signoff.csv``, 1.4's to the rows of r34. The clone had no locked files beside it, so
lock was not applicable there; ``signoff lock`` passed in the work tree. Release 1.4 is commit 3e602e9, the commit of
the clone's last resume. The shared rules, the flow scripts and the scan and floorplan checks that 1.4 changed rebuilt
1.0 to 1.3 bit for bit and passed their own checks and sign-off with them.

The CI command ran on a second clean clone of 3e602e9 with an empty HOME and passed in 1,416 s: the function of 1.4
with coverage and mutants, the testbench at both ends of the TAPS range, the unit bench of the gated wrappers, the
1.4 flow through GDS, its early sign-off and every own check, with the DEF against its sum. The first CI run, on
708fed9, had failed on the floorplan check's count of the macro gates, which 3e602e9 mends.
