r21 Release 1.2: whole sign-off of the layout with data clock gates
===================================================================

This machine's build folder was empty at the start of the run. ``make lowpower-gds`` rebuilt the layout of r20 with the
recovery's setup margin at 15 ps (commit 5bb6e4d and its parents) at 8 threads, and gave the routed DEF with md5
54c4086cf0b31c7e010123700a56d265, the same sum as the layout that the last check of r20 had read. That sum is now
``eco/release_1.2.md5``, which ``make lowpower-check-def`` holds every rebuild to. ``make gds overrange-views`` rebuilt
releases 1.0 and 1.1 bit for bit (``make overrange-checks``: ``check-release-def`` and ``overrange-check-def`` passed),
since the frozen check starts from the routed 1.1 DEF. ``make lowpower-views lowpower-views-update lowpower-pictures
lowpower-clock-spread`` and ``make lowpower-checks`` ran before
``signoff run signoff/coypu_rcb_lowpower.toml -j 8 --record`` (commit 3d996fd for the committed views), which ended
after 28 minutes:

.. code-block:: text

   SIGNOFF PASS coypu_rcb_lowpower: 31 passed; not applicable: antenna, levels, record

The record check was not applicable because the run wrote its 16 figures to ``runs/signoff.csv`` in place of those of
r19 (commit b55b999), so the next run compares with them. The power goal passed (``power_mw: 97.218 (at most 99.6)``),
so ``tb/pending`` holds no row.

Own checks on the same layout (``make lowpower-checks``)::

   SIGNOFF PARTIAL coypu_rcb_lowpower (not signed off): 5 passed; not run: ...     (early sign-off on the placed DEF)
   check_floorplan: all checks pass          (placed, utilization 66.2% reported, not judged; routed 69.8%)
   check_flow: 14 passed, 0 failed           (flow setup +15.0 ps func SS, hold +7.9 ps func FF)
   SCAN PASS: 8 chains of 1676 to 1677 flops shift the pattern in simulation
   CELLS PASS: SLVT 14.6% of 88660 cells, register fanout at most 24
   equiv: EQUIVALENT (synthesized netlist), EQUIVALENT (routed netlist, 341 clones merged)
   lowpower-check-def: build/lowpower/final.def against eco/release_1.2.md5: OK

Figures against releases 1.1 and r19
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r15)
     - 1.2 without data gates (r19)
     - 1.2 (r21)
   * - Setup, func SS
     - +12.0 ps
     - +13.7 ps
     - +13.1 ps
   * - Setup, shift SS
     - +533.6 ps
     - +570.4 ps
     - +574.5 ps
   * - Hold, FF (both modes)
     - +12.2 ps
     - +11.8 ps
     - +11.6 ps
   * - Hold, SS
     - +28.4 ps
     - +27.1 ps
     - +28.4 ps
   * - Power on the workload
     - 104.94 mW
     - 102.22 mW
     - 97.22 mW (goal at most 99.6 mW)
   * - Clock network / registers / logic / macros
     - 8.15 / 24.97 / 16.85 / 54.97 mW
     - 7.12 / 24.16 / 15.98 / 54.97 mW
     - 6.96 / 18.86 / 16.43 / 54.97 mW
   * - Internal / switching / leakage (Liberty part)
     - 72.03 / 17.33 / 1.59 mW
     - 70.05 / 16.69 / 1.49 mW
     - 65.55 / 16.15 / 1.52 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.63%, 1.83%
     - 1.45%, 1.83%
     - 1.46%, 1.88%
   * - Mean clock arrival at the registers, clk, func SS
     - 286.7 ps
     - 292.1 ps
     - 289.5 ps
   * - Clock skew, port skew
     - 22.1 ps, 11.9 ps
     - 28.4 ps, 17.0 ps
     - 29.5 ps, 15.1 ps
   * - Wire length
     - 460.4 mm
     - 433.5 mm
     - 460.7 mm
   * - Cell area
     - 12,821 um2
     - 12,802 um2
     - 13,617 um2
   * - Cells synthesized, placed
     - 74,170, 83,441
     - 74,170, 83,045
     - 74,170, 88,660
   * - Clock gates (of the RTL, on data)
     - 89, none
     - 89, none
     - 89, 180
   * - Clones (registers cloned)
     - 144 (63), by load count alone
     - 278 (231)
     - 341 (299), 40 registers by load count and 259 by placed slack
   * - SLVT share, most register loads
     - 22.3%, 24
     - 14.1%, 24
     - 14.6%, 24
   * - Scan chains
     - 1,649 to 1,662 flops
     - 1,668 to 1,669 flops
     - 1,676 to 1,677 flops
   * - Utilization of the free rows, placed
     - 62.3%
     - 62.7%
     - 66.2% (target 62%, reported and not judged at the kept outline)
   * - Frozen against the 1.1 layout
     - 
     - pins, pin order, outline, ports, V7, M8, V8 and M9 unchanged
     - pins, pin order, outline, ports, V7, M8, V8 and M9 unchanged
   * - Coverage, mutants, planted faults
     - 99.0% / 97.5%, 28 of 30 and 18 of 20, 23 of 23
     - 99.0% / 97.5%, 28 of 30 and 18 of 20, 23 of 23
     - 99.0% / 97.5%, 28 of 30 and 18 of 20, 23 of 23
   * - Router violations, DRC, LVS
     - none
     - none
     - none

The placed cell count rose by 5,615 over r19: the 180 data gates and their 3,726 XNOR and OR cells (counted by name in the
DEF), 354 more hold buffers, 225 more repair buffers, 198 more clock-tree buffers, 63 more clones, and 869 more
inverters, ties and other logic cells. The figures of 1.1 are those of r15 and r16.

Power by group
--------------

``make lowpower-power`` on this run, beside sign-off's figures (mW):

.. code-block:: text

   group                                cells   internal  switching    leakage      total
   clock-tree buffers                     870      2.351      4.355      0.003      6.708
   clock gates                            269      0.222      0.019      0.011      0.251
   scan flops                           13409     16.173      2.617      0.072     18.862
     SDFHx1 RVT                          9291      9.370      1.371      0.003     10.743
     SDFHx4 SLVT                          512      1.763      0.259      0.032      2.055
   hold buffers                          4028      0.432      0.128      0.001      0.561
   repair buffers                        1632      0.140      0.432      0.005      0.577
   inverters                            17480      0.515      3.052      0.016      3.583
   other logic                          50970      6.043      5.546      0.123     11.712
   SRAMs                                   10     39.676      0.000      1.289     40.966

   report_power group                   cells   internal  switching    leakage      total   sign-off, Liberty part
   clock                                 1139      2.573      4.373      0.013      6.959      6.959
   sequential                           13411     16.173      2.617      0.072     18.862     18.863
   combinational                        74110      7.130      9.158      0.145     16.433     16.429
   macro                                   10     39.676      0.000      1.289     40.966     40.966

   Liberty power 83.22 mW + macro estimates 14.00 mW = 97.22 mW, sign-off power_mw 97.22 mW (+0.00 mW)

Against r19, the scan flops dropped from 24.16 to 18.86 mW (-5.30 mW) and the clock network from 7.12 to 6.96 mW, while
the logic rose from 15.98 to 16.43 mW, the gates' XNOR and OR cells and the larger repair and hold buffers among it.
Against 1.1 the layout of 1.2 saves 7.72 mW on each instance: 1.19 mW in the clock network, 6.11 mW in the registers and
0.42 mW in the logic. The SRAMs' 54.97 mW, 57% of the total, are the same in all three, since their clocks run on every
edge in the RTL.

Clones and tap clocks
---------------------

The cloning stage's report (``3_clone.rpt`` in the flow's reports) lists each of the 299 registers with its load count and
its slack before and after, and its clones with their loads and place. 40 were cloned for the load limit and 259 for
timing (more than 8 loads and an output slack below -20 ps on placed timing). Its worst register slack on placed timing
was -176.6 ps before cloning and -147.0 ps after. More registers were cloned than in r19 (231), since each gated flop's
QN now drives one XNOR more. ``make lowpower-clone-paths`` timed the routed layout at SS on the flow's extraction: the
worst setup path through a cloned register runs from ``u_equalizer_0.g_tap[4].broadcast_i[11]`` (an original) to
``u_equalizer_0.g_tap[4].i_product[23]`` at +15.0 ps, the worst through a clone from
``u_interpolator_0.g_part[1].pair[0][2][6]`` clone 1 at +15.1 ps, and the worst hold path through either at +28.6 ps.

``make lowpower-clock-spread`` (arrival at SS on the flow's parasitics), beside the figures of r19:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2, r19
     - 1.2, r21
   * - Spread over one tap (14 taps)
     - 3.2 to 12.0 ps, 13 to 28 leaves
     - 6.4 to 14.5 ps, 13 to 17 leaves
     - 8.6 to 21.3 ps, 14 to 22 leaves
   * - Spread over one multiplier's samples and products (42)
     - 1.6 to 10.5 ps, 3 to 9 leaves
     - 1.0 to 3.6 ps, one leaf each
     - 0.9 to 14.7 ps, two leaves each
   * - Input port registers (65)
     - 13.8 ps, 14 leaves
     - 7.1 ps, 8 leaves
     - 6.8 ps, 7 leaves
   * - Output port registers (57)
     - 2.0 ps, 6 leaves
     - 2.4 ps, 3 leaves
     - 2.8 ps, 4 leaves

The data gates widen the spread inside a tap again: where a multiplier's register is gated, its flops hang on the gate's
output and the rest on the multiplier's leaf, and a gate's flops arrive up to 14.7 ps later (six of the 42 multipliers
spread more than 7 ps, the widest ``u_equalizer_0.g_tap[0].in_phase``). The gated flops are those with at least 100 ps of
setup slack at D, so a path that they capture gains from the late clock, and a path that they launch into an ungated flop
of the tap loses up to that spread. No tap path is among the 15 worst func setup paths of sign-off, which all end in the
interpolators, the recombiner or the ring interface, and the worst tap path in the flow's timing is the one through a
cloned register above, at +15.0 ps. The tap clock point of the specification holds in the sense that the worst setup path
no longer has its capture clock early inside a tap; the tighter spread of r19 was traded for 5 mW.

Worst paths
-----------

From ``scripts/worst_paths.py build/signoff/coypu_rcb_lowpower --count 1`` on this run (sign-off's timer, 5% OCV at SS):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - func
     - SS
     - setup
     - ``u_equalizer_1.out_i[5]``
     - ``u_interpolator_1.g_part[0].pair[1][0][13]``
     - +13.1
   * - func
     - SS
     - hold
     - ``u_engine.u_step.digit_two[8]``
     - ``u_engine.u_gain.aligned_gain[21]``
     - +28.4
   * - func
     - FF
     - setup
     - ``ref_data[1]``
     - ``input_reference[1]``
     - +206.9
   * - func
     - FF
     - hold
     - ``u_engine.u_step.reference_partial[93]``
     - ``u_engine.u_step.reference_digit_one[6]``
     - +11.6
   * - shift
     - SS
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first``
     - +574.5
   * - shift
     - SS
     - hold
     - ``u_engine.u_step.digit_two[8]``
     - ``u_engine.u_gain.aligned_gain[21]``
     - +28.4
   * - shift
     - FF
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first``
     - +628.6
   * - shift
     - FF
     - hold
     - ``u_engine.u_step.reference_partial[93]``
     - ``u_engine.u_step.reference_digit_one[6]``
     - +11.6

The worst func setup path is that of r19's kind, from an equalizer output to an interpolator pair, with 14 cells, 595 ps
of data and the capture clock 40.0 ps ahead of the launch. The typical corner gave +166.5 ps of setup and +20.9 ps of
hold in both modes.

What was not run
----------------

This run is the whole sign-off of release 1.2 on the project's build folder, not the release run from a clean checkout,
which is recorded in r22. Power and IR drop are estimates, because they rest on the SRAMs' typical-only views, and the
activity comes from a run without cell delays.
