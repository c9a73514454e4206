r27 Release 1.3: whole sign-off with the open items listed
==========================================================

With the five items of r26 in ``tb/pending`` (commit of r26), ``signoff run signoff/coypu_rcb_fast.toml -j 8
--record`` ran on the same layout (DEF 949d8468) and ended after 27 minutes:

.. code-block:: text

   SIGNOFF OPEN coypu_rcb_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults;
   not applicable: antenna, levels, record

The figures equal those of r26 and now stand in ``runs/signoff.csv``: setup +15.9 ps and hold +16.0 ps, power
108.95 mW, latency 14 cycles, an update every 13 cycles, 1,697 cycles a record, 74,170 synthesized cells and 13,210 um2
of cells.

A first start of this run stopped early on a DEF that a make target was copying into ``build/fast`` at the same moment
(``Incomplete def file``); it was ended and started again with nothing else running.

Power by group and kind
-----------------------

``make fast-power`` on this run, beside sign-off's figures and against 1.2 (r21), in mW:

.. code-block:: text

   group                                cells   internal  switching    leakage      total
   clock-tree buffers                     827      2.855      5.431      0.027      8.312
   clock gates                            108      0.099      0.008      0.004      0.110
   scan flops                           13386     22.724      2.754      0.075     25.553
   hold buffers                          5193      0.605      0.184      0.001      0.790
   repair buffers                        1758      0.280      0.640      0.006      0.926
   inverters                            17422      0.582      3.149      0.017      3.749
   other logic                          47593      6.598      5.896      0.133     12.627
   SRAMs                                   10     41.706      0.000      1.289     42.995

   Liberty power 95.06 mW + macro estimates 14.00 mW = 109.06 mW, sign-off power_mw 108.95 mW (+0.11 mW)

.. list-table::
   :header-rows: 1

   * - Sign-off (mW)
     - 1.2 at 678 ps (r21)
     - 1.3 at 645 ps
   * - Total
     - 97.22
     - 108.95
   * - Clock network / registers / logic / macros
     - 6.96 / 18.86 / 16.43 / 54.97
     - 8.41 / 25.53 / 18.08 / 56.93
   * - Internal / switching / leakage (Liberty part)
     - 65.55 / 16.15 / 1.52
     - 75.35 / 18.05 / 1.55
   * - Energy per cycle
     - 65.9 pJ
     - 70.3 pJ

Of the 11.7 mW more, 5% comes from the faster clock on everything (about 4.9 mW at 1.2's energy per cycle), and the rest
from the 161 data gate groups that 1.3 drops (registers 25.53 against 18.86 mW), the hold buffers (5,193 against about
3,700) and the SLVT clock buffers, whose leakage is still under 0.03 mW. The SRAMs rise by the clock rate alone.

Worst paths of each mode and corner
-----------------------------------

.. list-table:: Sign-off, ``scripts/worst_paths.py``
   :header-rows: 1

   * - Mode, corner, check
     - Path
     - Slack (ps)
   * - func SS setup
     - ``u_engine.u_gain.gain[17]`` to ``u_engine.u_step.weight_partial[25]``, 562 ps of data, 11 cells
     - +15.9
   * - func SS hold
     - ``u_engine.u_power.sample_negative[11]`` to ``u_engine.u_gain.pending_shift[4]``
     - +31.0
   * - func TT setup
     - ``ref_data[13]`` to ``input_reference[13]``
     - +134.1
   * - func TT hold
     - ``u_registers.select_start`` to ``u_tap_store.loader_read``
     - +24.8
   * - func FF setup
     - ``ref_data[13]`` to ``input_reference[13]``
     - +169.8
   * - func FF hold
     - ``u_registers.select_start`` to ``u_tap_store.loader_read``
     - +16.0
   * - shift SS setup
     - ``ring_rst_n`` to ``u_ring_reset.stage_first``
     - +551.6
   * - shift SS, TT and FF hold
     - as in func
     - +31.0, +24.8, +16.0
   * - shift TT and FF setup
     - ``ring_rst_n`` to ``u_ring_reset.stage_first``
     - +584.2, +598.9

The next four func setup paths at SS are the reference delay line (+16.7), an interpolator row (+16.8), the equalizer
to interpolator crossing (+16.8) and the recombiner (+17.1); none runs through a tap.

Clones, clocks and ports
------------------------

``make fast-clone-paths``: 266 cloned registers with 318 clones. The worst setup slack at the output of an original is
+15.0 ps (``u_equalizer_0.g_tap[0].active_real[9]``) and of a clone +15.1 ps, on the flow's timing at SS.

``make fast-clock-spread`` gives the arrival at SS over each tap, each multiplier and the port registers:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2 (r21)
     - 1.3
   * - A tap's flops
     - 8.6 to 21.3 ps
     - 19.3 to 32.9 ps
   * - A multiplier's flops
     - 0.9 to 14.7 ps
     - 0.8 to 4.4 ps
   * - Input and output port registers
     - 6.8 and 2.8 ps
     - 4.2 and 2.4 ps; in sign-off within 4.7 ps of the mean at SS (limit 32.3 ps)

The multipliers are tighter, since only 19 data gates remain, and the taps wider, since the multiplier leaves are LVT
in an SLVT tree.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r21, r22) at 678 ps
     - 1.3 (r26, r27) at 645 ps
   * - Setup, func SS
     - +13.1 ps
     - +15.9 ps
   * - Setup, shift SS
     - +574.5 ps
     - +551.6 ps
   * - Hold, FF (both modes)
     - +11.6 ps
     - +16.0 ps
   * - Hold, SS
     - +28.4 ps
     - +31.0 ps
   * - Power
     - 97.22 mW
     - 108.95 mW (goal 110.3)
   * - IR drop, VDD and VSS
     - 1.46%, 1.88%
     - 1.69%, 1.90%
   * - Mean clock arrival, clk, SS (sign-off)
     - 289.5 ps
     - 248.7 ps
   * - Clock skew, port skew (sign-off)
     - 29.5 ps, 15.1 ps
     - 40.3 ps, 4.7 ps
   * - SLVT share
     - 14.6%
     - 17.6%
   * - Placed cells, clones
     - 88,660, 341
     - 86,289, 318
   * - Utilization of the free rows, placed
     - 66.2%
     - 63.2%
   * - Scan chains
     - 1,676 to 1,677 flops
     - 1,673 to 1,674 flops
   * - Bench runs passing
     - 11 of 11 at 678 ps
     - 8 of 11 at 645 ps (12 of 15 bench items)
   * - Coverage, mutants, planted faults
     - 99.0% / 97.5%, 28 of 30 and 18 of 20, 23 of 23
     - cannot run, cannot run, 22 of 23
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN
