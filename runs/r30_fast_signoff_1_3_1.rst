r30 Release 1.3.1: whole sign-off of the 1.3 layout with the fixed testbench
===========================================================================

With the testbench of r29 (commit a1a618d) and ``tb/pending`` back to its locked row alone, ``signoff run
signoff/coypu_rcb_fast.toml -j 8 --record`` ran on the routed layout of 1.3 (``build/fast/final.def``, md5
949d8468aefa82f6faefcc55a4c3d25e, as in ``eco/release_1.3.md5``) and ended after 35 minutes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1066 s
   PASS  coverage     3 of 3 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  faults       23 of 23 items passed, 604 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coypu_rcb_fast: 31 passed; not applicable: antenna, levels, record

What changed against r26 and r27, on the same layout:

.. list-table::
   :header-rows: 1

   * - Item
     - r26, r27 (testbench of 1.3)
     - r30 (testbench of 1.3.1)
   * - Bench runs at 645 ps, RTL
     - 8 of 11
     - 11 of 11
   * - Gate-level runs (synthesized and final netlists, four starts each)
     - 16 of 22
     - 22 of 22
   * - Coverage, lines and branches
     - not run
     - 98.99% (1,074 of 1,085), 97.53% (316 of 324)
   * - Mutants caught, all and control
     - not run
     - 28 of 30, 18 of 20
   * - Planted faults caught
     - 22 of 23
     - 23 of 23 (interp_clipped_clear_wins by overrange_meeting)
   * - Power on the workload
     - 108.95 mW
     - 109.10 mW
   * - Verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF PASS, 31 passed

Slack, IR drop, DRC, LVS, routing, frozen and the other layout checks gave the figures of r26: setup +15.9 ps at func
SS and +551.6 ps at shift SS, hold +31.0 ps at SS, +24.8 ps at TT and +16.0 ps at FF in both modes, IR drop 1.69% on VDD
and 1.91% on VSS. The power rose by 0.15 mW because the workload's clock now runs at 645.0 ps, where the old generator
gave 646 ps, so the same toggles fall in 0.15% less time. ``runs/signoff.csv`` holds the new figure.

The mutant survivors are those of 1.2 (``ring_node.sv`` line 93, ``update_log.sv`` line 21, ``update_step.sv`` line
315 and ``update_error.sv`` line 134), which ``doc/verification.rst`` explains. ``signoff lock`` passed in the work tree
at the same commit (``LOCK PASS``, 0 of 104 locked files missing or changed).
