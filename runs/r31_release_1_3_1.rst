r31 Release 1.3.1: release run of 1.0 to 1.3.1 from a clean checkout
====================================================================

A clean clone of commit da158e1, with an empty build folder and no locked files beside it, ran ``make signoff
SIGNOFF_FLAGS=--release`` from 07:08 to 09:46. It rebuilt the four releases, ran their views and own checks, and
signed each off with the testbench of r29. The CI command ran on a second clean clone of the same commit beside it,
with an empty HOME, and passed in 25 minutes 41 seconds.

Each routed DEF came out bit for bit its released one:

.. code-block:: text

   build/coypu_rcb/final.def: OK      (eco/release_1.0.md5)
   build/overrange/final.def: OK      (eco/release_1.1.md5)
   build/lowpower/final.def: OK       (eco/release_1.2.md5)
   build/fast/final.def: OK           (eco/release_1.3.md5)

The own checks passed on every layout (floorplan, flow results, scan shift, cell mix and fanout, and the equivalence of
the synthesized and routed netlists with their RTL, every proof EQUIVALENT with exit 0). The verdicts:

.. code-block:: text

   SIGNOFF PASS coypu_rcb: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS coypu_rcb_overrange: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS coypu_rcb_lowpower: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS coypu_rcb_fast: 31 passed; not applicable: lock, antenna, levels

With ``--release`` nothing may be open, and ``tb/pending`` holds only its locked row. Every configuration passed its
bench (12 of 12 items for 1.0, 15 of 15 for the others), coverage, mutants, planted faults (18 of 18 for 1.0, 23 of 23
for the others) and record (18 of 18 figures within 2% of ``runs/signoff.csv``). The clone had no locked files beside
it, so lock was not applicable there; ``signoff lock`` passed in the work tree at the same commit (r30).

The stage stamps of 1.2 and 1.3 changed with the shared make rules, so both flows ran from synthesis in the clone. That
they gave the released DEFs shows that the shared rules pass the flow the same settings as before.
