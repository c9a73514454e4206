r18 Release 1.2: repair past the margin, fewer clones, and the power goal
=========================================================================

The layouts of r17 came to 102.4 and 102.6 mW against the goal of 99.6 mW, and t5a kept only 0.7 ps of hold over the
hand-off at FF. The third attempt kept r17's tree and recovery and changed two things that the breakdown pointed at:

* The repair after the tree and after global routing aims 10 ps past setup (``SETUP_SLACK_MARGIN``), so that the routed
  layout starts the threshold recovery at the hand-off's margin. In t5a the routed wires left +9.6 ps of a repair to
  0 ps, so the recovery had nothing to give on the paths near the margin and the few cells that it could still move
  down were not enough to lift them.
* Registers of more than 8 loads are cloned only when their placed slack lies below -20 ps, since each clone is one more
  scan flop on the clock.

Two layouts were run side by side from the same sources, each in a build folder of its own, t5A with the clone limit at
0 ps and t5B at -20 ps. Their flows ended alike (setup +13.0 ps and hold +12.1 ps at the flow's extraction after the
recovery), and t5A's recovery first stopped on its own hold guard, which asked hold to stay within 0.05 ps of its value
before the recovery (12.2 against 12.1 ps). The guard now asks for the hold margin of 10 ps alone.

.. list-table:: Sign-off's ``slack``, ``electrical`` and ``power`` checks
   :header-rows: 1

   * - Run
     - Clones
     - Setup, func SS (ps)
     - Hold, FF (ps)
     - Power (mW)
     - Clock / registers / logic (mW)
   * - r15 (1.1)
     - 144
     - +12.0
     - +12.2
     - 104.94
     - 8.15 / 24.97 / 16.85
   * - t5a (r17)
     - 299
     - +11.2
     - +8.7
     - 102.56
     - 7.51 / 24.14 / 15.94
   * - t5B
     - 278
     - +13.7
     - +11.8
     - 102.22
     - see below

t5B met both hand-off margins with room and gave the least power, so its settings went into ``flow/lowpower.mk``. Its
layout, rebuilt in the project's build folder with the recovery's hold margin at 10 ps, is the one that r19 signs off.

A fourth lever was tried on t5B's database after the tree, outside the flow: every cell of drive 2 or more with 25 ps of
setup slack took the smallest drive of its threshold that kept 25 ps and 15 ps of hold, and the flow's repair then
mended what that broke. 7,636 cells took a smaller drive, and the power report with t5B's activity went from 90.31 to
90.07 mW before and 90.09 mW after the repair, so the lever gives 0.2 mW and was not taken into the flow. The repair's own
power recovery (``repair_timing -recover_power``) changed nothing on the same database.

The power goal
--------------

Three layouts built on different levers (the tap groups under the stock tree and recovery in t2, the clustered tree
with the groups as leaves in t4 and t5a, and the repair past the margin with fewer clones in t5B) gave 105.9, 102.4 and
102.2 mW. Against 1.1 they saved up to 2.7 mW, 1.0 mW of it on the clock network and 1.7 mW on the registers and logic.
The goal of 99.6 mW stays open in ``tb/pending`` with the best figure. What limits it, from r16's breakdown:

* The ten SRAMs take 55.0 mW of the 104.9: 40.97 mW of Liberty clock-pin energy, charged on every clock edge whether the
  memory is enabled or not, and the specification's 14 mW of estimates. Gating each SRAM's clock with its own enable
  would remove most of the first, but the wrappers that would hold the gate are RTL, and the equivalence checker refused
  a gated macro clock in a trial.
* The clock pins of about 13,300 scan flops draw at least 19.6 mW at the smallest RVT flop, and 5,900 of the flops on
  ungated clocks change their output in fewer than 1% of the workload's cycles. They load on every clock in the RTL, so
  synthesis has no enable to gate them with.
* What the layout can still change, the clock tree's buffers and wires, the thresholds and sizes of cells with slack,
  and the hold buffers, came to about 4.5 mW in all on 1.1, and sizes and thresholds give back a fifth of what their
  tables suggest, because the cells with slack to spare switch least.
