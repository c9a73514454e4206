r19 Release 1.2: whole sign-off of the layout of r18
====================================================

``make lowpower-gds`` rebuilt the layout of r18's t5B in the project's build folder, with the recovery's hold margin at
10 ps, and a clean clone of commit aa78cbc gave the same routed DEF byte for byte in its CI run (27 minutes with an empty
HOME). ``make lowpower-views``, ``make lowpower-views-update`` and ``make lowpower-checks`` ran before
``signoff run signoff/coypu_rcb_lowpower.toml -j 8 --record``, which ended:

.. code-block:: text

   SIGNOFF FAIL coypu_rcb_lowpower (not signed off): 29 passed; failed: rtl; open: goals; not applicable: antenna,
   levels, record
   ERROR rtl          0 of 1 items passed, 375 s
           error run: [[retimed]] registers: 'u_interpolator_0.g_part[1].pair[0][3][10]' matches no register of the RTL
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 102.22 (at most 99.6) [open: ...]

The RTL check failed before it ran. Its list of cloned registers, which ``scripts/clone_list.py`` writes from the cloning
report, named four bits of the interpolators' ``pair`` array as the netlist spells them, while the RTL check reads that
two-dimensional array as a memory whose rows are words (``g_part[1].pair[0]``). The script now names such a bit by its
row, and ``signoff run signoff/coypu_rcb_lowpower.toml --only rtl`` on the same layout with the new list passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 804 s
           note: not a full proof: 1544 of 40968 compare points rest on 20000 random cycles (...)

Every other check passed, the goal aside, and the record check wrote the run's 16 figures to ``runs/signoff.csv``. The
whole run was then repeated on the same layout with the corrected list (commit 8fb0c3a) and ended:

.. code-block:: text

   SIGNOFF OPEN coypu_rcb_lowpower (not signed off): 31 passed; open: goals; not applicable: antenna, levels

with the same figures, its record check passing 18 of 18 against ``runs/signoff.csv``.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r15)
     - 1.2 (r19)
   * - Setup, func SS
     - +12.0 ps
     - +13.7 ps
   * - Setup, shift SS
     - +533.6 ps
     - +570.4 ps
   * - Hold, FF (both modes)
     - +12.2 ps
     - +11.8 ps
   * - Hold, SS
     - +28.4 ps
     - +27.1 ps
   * - Power on the workload
     - 104.94 mW
     - 102.22 mW
   * - Clock network / registers / logic / macros
     - 8.15 / 24.97 / 16.85 / 54.97 mW
     - 7.12 / 24.16 / 15.98 / 54.97 mW
   * - Internal / switching / leakage (Liberty part)
     - 72.03 / 17.33 / 1.59 mW
     - 70.05 / 16.69 / 1.49 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.63%, 1.83%
     - 1.45%, 1.83%
   * - Mean clock arrival at the registers, clk, func SS
     - 286.7 ps
     - 292.1 ps
   * - Clock skew, port skew
     - 22.1 ps, 11.9 ps
     - 28.4 ps, 17.0 ps
   * - Wire length
     - 460.4 mm
     - 433.5 mm
   * - Cells synthesized, placed
     - 74,170, 83,441
     - 74,170, 83,045
   * - Clones (registers cloned)
     - 144 (63), by load count alone
     - 278 (231), 53 registers by load count and 178 by placed slack
   * - SLVT share, most register loads
     - 22.3%, 24
     - 14.1%, 24
   * - Scan chains
     - 1,649 to 1,662 flops
     - 1,668 to 1,669 flops
   * - Frozen against the 1.1 layout
     - 
     - pins, pin order, outline, ports, V7, M8, V8 and M9 unchanged
   * - Coverage, mutants, planted faults
     - 99.0% / 97.5%, 28 of 30 and 18 of 20, 23 of 23
     - 99.0% / 97.5%, 28 of 30 and 18 of 20, 23 of 23
   * - Router violations, DRC, LVS
     - none
     - none

Power by group
--------------

``make lowpower-power`` on this run, beside sign-off's figures:

.. code-block:: text

   group                                cells   internal  switching    leakage      total
   clock-tree buffers                     672      1.890      5.149      0.002      7.041
   scan flops                           13346     21.450      2.642      0.067     24.159
     SDFHx1 RVT                          9891     14.437      1.415      0.003     15.854
     SDFHx4 SLVT                          476      1.737      0.270      0.030      2.037
   hold buffers                          3674      0.406      0.123      0.000      0.530
   repair buffers                        1407      0.120      0.395      0.004      0.519
   inverters                            17160      0.498      2.950      0.016      3.464
   other logic                          46696      5.938      5.423      0.105     11.466
   SRAMs                                   10     39.676      0.000      1.289     40.966

   report_power group                   cells   internal  switching    leakage      total   sign-off, Liberty part
   clock                                  761      1.962      5.155      0.005      7.122      7.122
   sequential                           13347     21.450      2.642      0.067     24.159     24.160
   combinational                        68937      6.962      8.892      0.125     15.979     15.977
   macro                                   10     39.676      0.000      1.289     40.966     40.966

Against r16, the clock-tree buffers dropped from 8.05 to 7.04 mW, the scan flops from 24.97 to 24.16 mW (the 916
``SDFHx4`` SLVT flops of 1.1, 4.16 mW, became 476 taking 2.04 mW), the inverters and other logic from 15.47 to 14.93
mW, and the repair buffers from 0.94 to 0.52 mW, while the hold buffers grew from 3,311 to 3,674 (0.44 to 0.53 mW).
The goal of 99.6 mW stays open in ``tb/pending`` for the reasons in r18.

Clones and tap clocks
---------------------

The cloning stage's report (``3_clone.rpt`` in the flow's reports) lists each of the 231 registers with its load count and
its slack before and after. Its worst register slack on placed timing was -160.6 ps, and the worst path through a clone
on the routed layout, in the flow's timing of the func mode at SS, runs from ``u_engine.u_taps.ring[529]`` (clone 2) to
``u_engine.u_step.partial[88]`` at +13.2 ps.

``make overrange-clock-spread`` and ``make lowpower-clock-spread`` give the arrival over the flops of each equalizer tap
and of each of its multipliers, at SS on the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
   * - Spread over one tap (14 taps)
     - 3.2 to 12.0 ps, 13 to 28 leaves
     - 6.4 to 14.5 ps, 13 to 17 leaves
   * - Spread over one multiplier's samples and products (42)
     - 1.6 to 10.5 ps, 3 to 9 leaves
     - 1.0 to 3.6 ps, one leaf each
   * - Input port registers (65)
     - 13.8 ps, 14 leaves
     - 7.1 ps, 8 leaves
   * - Output port registers (57)
     - 2.0 ps, 6 leaves
     - 2.4 ps, 3 leaves

A tap's flops now spread a little wider, because each multiplier's leaf is one more stage, but the paths that bound a tap
run inside one multiplier and share the whole tree, and the worst func setup path of 1.2 no longer lies in a tap. The
worst path of each mode and corner, from ``scripts/worst_paths.py``:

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
     - ``u_equalizer_1.out_i[4]``
     - ``u_interpolator_1.g_part[0].pair[0][0][13]``
     - +13.7
   * - func
     - SS
     - hold
     - ``u_equalizer_0.g_tap[3].active_real[8]``
     - ``u_equalizer_0.g_tap[3].common_product[2]``
     - +27.1
   * - func
     - FF
     - setup
     - ``ref_data[12]``
     - ``input_reference[12]``
     - +209.0
   * - func
     - FF
     - hold
     - ``u_tap_store.request_data[25]``
     - ``u_update_log.request_data[17]``
     - +11.8
   * - shift
     - SS
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first``
     - +570.4
   * - shift
     - FF
     - hold
     - ``u_tap_store.request_data[25]``
     - ``u_update_log.request_data[17]``
     - +11.8

What was not run
----------------

``make signoff`` of the three releases from a clean checkout, which a release of 1.2 needs, was not run, nor
``signoff run --release`` on release 1.2, which fails while ``tb/pending`` holds a row. Power and IR drop are estimates, because they rest on the
SRAMs' typical-only views.
