r16 Power of release 1.1 by group and kind
==========================================

Release 1.2 has to bring the workload's power from 104.9 mW (r15) to 99.6 mW or less, so the power of 1.1 was first
taken apart. ``make overrange-power`` runs the flow's power report (``flow/power_report.tcl``) on the routed 1.1 database
with the typical parasitics and the workload activity of the sign-off run r15, every one of the 325,853 connected pins
annotated, and ``scripts/power_breakdown.py`` sorts the per-instance table into groups. The report's four groups agree
with sign-off's to 0.01 mW:

.. code-block:: text

   report_power group                   cells   internal  switching    leakage      total   sign-off, Liberty part
   clock                                  845      2.628      5.517      0.007      8.151      8.151
   sequential                           13214     22.379      2.494      0.099     24.972     24.973
   combinational                        69382      7.345      9.321      0.191     16.856     16.853
   macro                                   10     39.676      0.000      1.289     40.966     40.966
   total                               158073     72.028     17.332      1.586     90.945     90.943

   Liberty power 90.95 mW + macro estimates 14.00 mW = 104.95 mW, sign-off power_mw 104.94 mW (+0.00 mW)

Sign-off adds the specification's macro estimates (1.5 mW a snapshot bank, 1 mW for each other macro, 14 mW in all) on
top of what the SRAM Liberty gives. That Liberty charges 1.345 pJ on each clock edge whether or not the memory is
enabled, so each of the ten macros draws 3.97 mW at 1.475 GHz. With the 14 mW, the macros make up 55.0 mW of the 104.9,
and no layout change moves them. The 5.35 mW to be saved must come from the 49.98 mW of standard cells, about 11% of
them.

.. list-table:: Standard cells of 1.1 by kind, mW (r15 activity, sign-off's typical parasitics)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock-tree buffers
     - 756
     - 2.53
     - 5.51
     - 0.00
     - 8.05
   * - Clock gates
     - 89
     - 0.09
     - 0.01
     - 0.00
     - 0.11
   * - Scan flops
     - 13,212
     - 22.38
     - 2.49
     - 0.10
     - 24.97
   * - Hold buffers
     - 3,311
     - 0.34
     - 0.11
     - 0.00
     - 0.44
   * - Repair buffers
     - 2,172
     - 0.25
     - 0.68
     - 0.02
     - 0.94
   * - Inverters
     - 17,515
     - 0.61
     - 3.05
     - 0.03
     - 3.70
   * - Other logic
     - 46,384
     - 6.15
     - 5.48
     - 0.14
     - 11.78

Of the scan flops, the 916 ``SDFHx4`` SLVT flops take 4.16 mW (4.5 uW each) against 1.47 uW for an ``SDFHx1`` RVT flop.
The 9,366 flops on ungated clock branches take 24.8 mW, and 5,921 of them change their output in fewer than 1% of the
workload's cycles yet take 10.9 mW (5.8 mW in the update engine's step, delta, power and error stages, 4.1 mW in the
equalizer taps). The 3,846 flops behind clock gates take 0.14 mW.

Levers
------

``flow/power_levers.tcl`` estimated each lever on the 1.1 database from the flow's timing at SS and FF, with every
candidate swapped in one go and the swaps on any failing path taken back, and the power measured by the power report
with the swaps applied. The figures are what a recovery keeps without breaking timing:

.. list-table::
   :header-rows: 1

   * - Lever
     - Candidates
     - Kept, measured saving
     - Limit
   * - Scan flops to ``SDFHx1`` RVT
     - 3,753 flops with more than 30 ps
     - 1,593 flops, 0.24 mW
     - 2.76 mW with all 5,214 swapped regardless of timing
   * - Logic to RVT
     - 26,587 cells with more than 30 ps
     - 11,808 cells, 0.23 mW
     - 1.70 mW with all 39,703 swapped regardless of timing
   * - Smaller clock tree
     - 604 leaf and 152 upper buffers, 31% of the clock capacitance in wire
     - about 1 mW for a third fewer leaves (estimate, not run)
     - 4.7 mW that a tree can change (buffers and wire; the flop clock pins take 3.35 mW)
   * - Hold buffers
     - 3,311
     - 662 removable, 0.04 mW
     - 0.44 mW

Thresholds and sizes give back less than their tables suggest, because the cells with slack to spare switch least. The
layout levers together come to about 1.3 mW. The lever that matches the 5.35 mW is clock gating of the flops that
rarely change, which the RTL does not give them: synthesis can gate only registers that the RTL loads under an enable,
and the step stage's registers, for one, load on every clock. A trial synthesis of the 1.1 RTL with inferred clock
gates gated 91 bits of the top module and none inside the units, whose hierarchy the synthesis script keeps. Gating
the SRAM clocks with their enables would remove most of their 40 mW, but the equivalence checker compares the macros'
clock pins with the RTL's and refused a gated macro clock in a trial, and the wrappers are RTL.

Release 1.2 therefore takes the layout levers in full: a clock tree sized for power as well as for the taps, recovery
of size and threshold after the tree and of threshold on the routed wires, and clones where placed timing needs them.
