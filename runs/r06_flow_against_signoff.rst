r06 Flow timing against sign-off timing
=======================================

On the routed layout of r05, the flow check reads setup at SS in func as -32.1 ps, at
``u_engine.u_step.reference_row[52]``, where sign-off reads +9.3 ps with its worst path elsewhere. Hold, repaired to a
10 ps margin, ends at +4.0 ps at FF in sign-off. To find where these differences sit, the same layout was timed in four
settings that cross the two parasitics files with the two timers, on the func constraints with the built clock tree
propagated. Setup was timed with the SS libraries and hold with the FF libraries. Every session read one corner only.

.. list-table:: Settings
   :header-rows: 1

   * - Setting
     - Timer
     - Parasitics
     - Worst setup, SS
     - Worst hold, FF
   * - A, the flow check
     - the router's
     - the flow's extraction
     - -32.05 ps
     - +5.67 ps
   * - B
     - the router's
     - sign-off's extraction
     - -27.01 ps
     - +4.06 ps
   * - C
     - OpenROAD
     - the flow's extraction
     - +6.91 ps
     - +4.97 ps
   * - D, sign-off
     - OpenROAD
     - sign-off's extraction
     - +9.31 ps
     - +4.03 ps
   * - Estimate
     - the router's
     - its global-route estimate with the flow's wire values
     - paths only
     - paths only

Setting A reproduces the flow check (-32.1 ps and +5.7 ps) and setting D reproduces sign-off (+9.3 ps and +4.0 ps). The
paths compared are the union of the 20 worst of each setting, 29 setup paths and 25 hold paths. Each path was timed in
every setting with the same pins and the same edges, so that a difference in slack is a difference in delay and not a
different choice of path. Each difference was split into launch and capture clock latency, clock reconvergence
pessimism, library setup or hold time, the cell delay of each arc and the wire delay of each net. The parts add up to
the slack difference within 0.2 ps on every path.

The estimate column is what the router reads on the routed layout when it estimates the wires from the global routes
with the flow's wire values, as the last repair of the flow does. The database of r05 at that stage was not kept, so
this is an approximation of what that repair saw.

Extraction
----------

The two extractions give nearly the same timing. Sign-off's parasitics give 1.8 to 5.7 ps more setup slack than the
flow's on each of the 29 paths (3.6 ps on average), in both timers alike. Almost all of it is in cell delay. Wire delay
moves by 0.1 ps or less on a path. The flow's extraction puts 9.4% more capacitance on the signal nets in total (70.6 pF
against 64.5 pF), 15% more on the median net, and 2% less resistance. Coupling is 25% of a net's capacitance in the
flow's file and 49% in sign-off's. On the nets of the 29 paths, where the pins carry most of the load, that is 0.06 fF
more on a mean load of 3.1 fF. Clock nets carry 16% more capacitance in the flow's file, which adds latency at both
ends of each path and nearly cancels (+0.2 ps a path on average, and +0.1 ps of reconvergence pessimism).

For hold the same difference works the other way. Sign-off's parasitics give 2.0 ps less to 0.3 ps more hold slack
than the flow's. On the worst path, into ``u_snapshot.u_bank_0.u_ram/wd_in[51]``, they give 1.6 ps less. Their cells are
1.6 ps faster and the capture clock 1.1 ps later, against 0.6 ps of slower wires and 0.5 ps of later launch clock.

Timer
-----

On sign-off's parasitics the two timers agree within 0.8 ps on 24 of the 29 setup paths. On the other five, in the
step stage, the delta adders and one interpolator row, the router's timer reads 6.7 to 56.8 ps less slack. Almost all of
that is cell delay on full adders (FAx1, both CON and SN outputs) and on the AO222x2, XOR2x2, OA331x1, OR2x2 and AO331x1
cells of the same trees. The Liberty tables are the same in both timers. The router's delay calculation adds a term for
other inputs of the same gate that it counts as switching together with the path's input. On the CI to CON arc of
``u_engine.u_step._11387_`` it adds 6.4 ps to a table delay of 19.9 ps, and 9.6 ps to the output slew, where OpenROAD's
delay calculation gives the table value of 19.8 ps alone. The term does not apply to every adder of a chain. Two adders
of the same path, ``_17389_`` and ``_17391_``, get no added delay, and which condition sets it was not established.

.. list-table:: Arcs of the worst flow path, to reference_row[52], on sign-off's parasitics (ps, derated)
   :header-rows: 1

   * - Cell
     - Arc
     - Router's timer
     - OpenROAD
     - Difference
   * - ``_11385_`` OR2x2
     - B fall to Y fall
     - 32.79
     - 28.50
     - +4.29
   * - ``_11387_`` FAx1
     - CI fall to CON rise
     - 27.65
     - 20.78
     - +6.87
   * - ``_13997_`` FAx1
     - CI fall to CON rise
     - 41.92
     - 34.54
     - +7.38
   * - ``_13998_`` FAx1
     - A rise to CON fall
     - 36.42
     - 28.15
     - +8.27
   * - ``_17389_`` FAx1
     - CI fall to CON rise
     - 31.23
     - 31.18
     - +0.05
   * - ``_17391_`` FAx1
     - CI fall to CON rise
     - 36.65
     - 36.48
     - +0.17
   * - ``_18331_`` FAx1
     - CI rise to CON fall
     - 39.00
     - 31.27
     - +7.73
   * - ``_18333_`` FAx1
     - CI fall to CON rise
     - 40.31
     - 30.98
     - +9.33
   * - ``_18334_`` XOR2x2
     - A rise to Y rise
     - 34.38
     - 22.76
     - +11.62
   * - the other 11 cells, wires, clock and setup time
     -
     -
     -
     - +1.11
   * - path slack
     -
     - -27.01
     - +29.81
     - +56.82

The same arcs in OpenROAD, from the report of this path on sign-off's parasitics::

                    15.23    0.17  355.89 v u_engine.u_step._11387_/CI (FAx1_ASAP7_75t_SL)
        1    0.67   47.04   20.78  376.68 ^ u_engine.u_step._11387_/CON (FAx1_ASAP7_75t_SL)
                    47.04    0.05  376.72 ^ u_engine.u_step._11388_/A (INVx1_ASAP7_75t_SL)
        1    2.10   28.46   17.60  394.32 v u_engine.u_step._11388_/Y (INVx1_ASAP7_75t_SL)
                    28.47    0.41  394.73 v u_engine.u_step._13997_/CI (FAx1_ASAP7_75t_SL)
        1    1.90   68.67   34.54  429.28 ^ u_engine.u_step._13997_/CON (FAx1_ASAP7_75t_SL)
                    68.67    0.09  429.36 ^ u_engine.u_step._13998_/A (FAx1_ASAP7_75t_SL)
        2    2.00   53.05   28.15  457.52 v u_engine.u_step._13998_/CON (FAx1_ASAP7_75t_SL)
   ...
                                   888.20   data required time
                                  -858.39   data arrival time
   -----------------------------------------------------------------------------
                                    29.81   slack (MET)

OpenROAD's own worst path to this endpoint starts at ``reference_partial[1]`` and reads +28.10 ps.

With that term turned off in the router's timer, its slack matches OpenROAD's within 0.1 ps on all 29 setup paths, and
the flow check reads +6.86 ps at SS on the flow's own parasitics in place of -32.05 ps. For hold the same term makes
the adder path to ``u_engine.u_step.reference_row[1]`` 16.3 ps faster in the router's timer (+6.8 ps against +23.9 ps).
The other hold paths agree within 0.1 ps, except the four from input ports, where the timers split the port driver's
delay and the port wire differently and the launch reference of the port budget differs by 0.8 ps.

.. list-table:: Setup slack change over the 29 paths (ps, + is more slack in the second setting)
   :header-rows: 1

   * - Cell type or term
     - Extraction, B - A
     - Extraction, D - C
     - Timer, D - B
     - Timer, C - A
   * - FAx1 (144 arcs)
     - +26.7
     - +25.7
     - +85.3
     - +86.2
   * - AO222x2 (4 arcs)
     - +1.3
     - +1.1
     - +17.9
     - +18.1
   * - XOR2x2 (12 arcs)
     - +2.0
     - +1.9
     - +11.7
     - +11.8
   * - OA331x1 (8 arcs)
     - +2.4
     - +2.4
     - +9.3
     - +9.3
   * - OR2x2 (11 arcs)
     - +1.6
     - +1.5
     - +8.6
     - +8.7
   * - AO331x1 (10 arcs)
     - +1.3
     - +1.3
     - +6.6
     - +6.7
   * - INVx1, INVx2 (66 arcs)
     - +11.1
     - +11.1
     - +1.2
     - +1.1
   * - MAJx2 (55 arcs)
     - +5.8
     - +5.8
     - +0.8
     - +0.8
   * - OA21x2 (23 arcs)
     - +5.3
     - +5.3
     - +1.0
     - +1.0
   * - SDFHx1, SDFHx4, clock to output (28 arcs)
     - +10.6
     - +10.6
     - +0.3
     - +0.3
   * - other cells
     - +35.2
     - +35.4
     - +3.7
     - +3.6
   * - wires
     - -1.6
     - -1.6
     - 0.0
     - 0.0
   * - clock latency, launch and capture
     - +6.9
     - +7.1
     - -0.3
     - -0.6
   * - clock reconvergence pessimism
     - +3.8
     - +3.9
     - +0.3
     - +0.3
   * - library setup time
     - -8.8
     - -8.7
     - +1.7
     - +1.6
   * - total
     - +104.0
     - +102.9
     - +148.0
     - +149.1

Estimate against routing
------------------------

For setup, the global-route estimate reads 1.0 ps less slack than the flow's extraction on average, from 1.6 ps more to
8.5 ps less on a path. It puts more insertion delay on the clock tree than the extraction, 19 ps at SS and 13 ps at FF
on average, at both ends of each path, so that most of it cancels. The clock-tree estimate stays the same when the
clock wire layer in ``flow/rc.tcl`` is changed from M5 to M2 (identical slack on all 25 hold paths and their endpoints),
so that line does not reach it.

For hold the estimate is optimistic. On the worst path it reads +10.7 ps, above the repair margin, against +5.7 ps in
the flow's extraction. Of the 5.0 ps lost, 3.4 ps is clock skew, because the estimate puts 15.7 ps more latency on the
launching register and only 12.8 ps more on the SRAM's clock pin. Cell delay takes 2.4 ps, and wires give back 0.8 ps.
The four paths from input ports lose 4.5 to 10.4 ps between the estimate and the extraction, mostly in the port buffers
and their wires.

What the flow should change
---------------------------

The flow check's pending setup reading comes from the router's timing model and not from wires or margins. The figures
that follow from the measurement are these.

* Setup margin. ``SETUP_SLACK_MARGIN`` stays at 0. On every one of the 29 paths sign-off reads more slack than the flow,
  2.2 to 68.8 ps (median 4.3 ps) more than the global-route estimate on which the last repair acts, and 1.8 to 61.9 ps
  (median 3.9 ps) more than the flow's routed timing. A repair to 0 on the estimate therefore leaves at least 2.2 ps at
  sign-off on these paths. A larger margin is spent on adder paths that sign-off reads at +17.8 to +48.1 ps, and the
  30 ps margin of r04 put SLVT over its limit.
* Wire values. ``flow/rc.tcl`` stays as it is. Its signal wires give estimates within 1 ps of the flow's extraction on
  average, and that extraction is itself 3.6 ps pessimistic against sign-off's. Its clock wire value does not reach the
  global-route estimate of the clock tree, so no change to it moves the skew error seen on hold.
* Hold margin. ``HOLD_SLACK_MARGIN`` stays at 10 ps. The worst hold path lost 6.7 ps from the estimate to sign-off, 5.0
  ps between estimate and extraction and 1.6 ps between the two extractions, with nothing from the timer. With the same
  losses, a margin below 6.7 ps would leave that path failing at sign-off, and the 10 ps margin leaves it +4.0 ps.
* Flow check. Timed without the router's term for inputs that switch together, the flow check reads +6.86 ps at SS in
  func, within 2.5 ps of sign-off, where it now reads -32.05 ps. Its hold reading stays at +5.67 ps.

Setup paths
-----------

Slack at SS in func, worst in sign-off first. The second column names the settings in whose 20 worst paths the path
appears. The clock, cells and wires columns split the change from the first setting to the second, and the remainder of
each change is the library setup time.

.. csv-table:: Setup slack at SS (ps)
   :header: "Endpoint", "In the 20 worst of", "Estimate", "A", "B", "C", "D", "A - estimate: clock / cells / wires", "B - A: clock / cells / wires", "D - B"

   "``u_equalizer_0.g_tap[2].common_product[17]``", "ABCD", "+7.1", "+7.5", "+9.3", "+7.5", "+9.3", "-0.9 / +1.7 / +0.0", "+0.0 / +2.5 / -0.1", "+0.0"
   "``u_interpolator_1.g_part[1].g_row[0].outer[22]``", "ABCD", "+8.1", "+7.0", "+10.3", "+7.0", "+10.3", "-3.0 / +2.6 / -0.3", "+0.6 / +2.8 / -0.1", "+0.1"
   "``u_interpolator_0.g_part[0].g_row[1].outer[20]``", "ABCD", "+7.5", "+6.9", "+10.2", "+7.1", "+10.4", "-0.4 / -0.2 / +0.5", "+0.2 / +3.3 / -0.1", "+0.2"
   "``u_interpolator_0.g_part[1].g_row[1].inner[21]``", "ABCD", "+7.7", "+7.1", "+10.3", "+7.4", "+10.6", "-2.2 / +2.7 / +0.3", "+0.6 / +3.0 / -0.1", "+0.3"
   "``u_interpolator_0.g_part[1].g_row[0].inner[24]``", "ABCD", "+7.4", "+6.5", "+10.2", "+6.9", "+10.6", "-0.8 / -0.1 / +0.4", "+0.7 / +3.2 / +0.0", "+0.4"
   "``u_interpolator_1.g_part[1].g_row[0].outer[24]``", "ABCD", "+8.6", "+7.7", "+10.7", "+7.7", "+10.8", "-3.0 / +2.8 / -0.3", "+0.6 / +2.6 / -0.1", "+0.1"
   "``u_interpolator_0.g_part[0].g_row[1].outer[22]``", "ABCD", "+7.7", "+7.2", "+10.7", "+7.4", "+11.0", "-0.4 / +0.0 / +0.4", "+0.2 / +3.7 / -0.1", "+0.2"
   "``u_interpolator_0.g_part[1].g_row[0].inner[27]``", "ABCD", "+6.9", "+7.1", "+10.6", "+7.6", "+11.2", "-0.9 / +1.4 / +0.4", "+0.7 / +3.1 / -0.1", "+0.6"
   "``u_recombiner.scaled_phase1[28]``", "ABCD", "+7.5", "+8.0", "+11.2", "+8.0", "+11.2", "+0.2 / +1.3 / +0.2", "+0.1 / +3.4 / +0.0", "+0.0"
   "``u_equalizer_0.g_tap[5].common_product[19]``", "ABCD", "+7.8", "+6.9", "+10.7", "+7.3", "+11.3", "-2.8 / +1.0 / +1.0", "+0.6 / +3.6 / +0.0", "+0.6"
   "``u_interpolator_0.g_part[1].g_row[0].inner[22]``", "ABCD", "+7.7", "+7.9", "+11.5", "+7.9", "+11.6", "-0.8 / +1.4 / +0.4", "+0.7 / +3.2 / -0.1", "+0.0"
   "``u_equalizer_0.g_tap[2].i_product[19]``", "ABCD", "+7.4", "+7.8", "+11.3", "+8.3", "+11.7", "-0.9 / +0.9 / +0.6", "-0.2 / +4.0 / -0.1", "+0.4"
   "``u_interpolator_0.g_part[1].g_row[1].inner[26]``", "BCD", "+8.6", "+8.1", "+11.5", "+8.3", "+11.8", "-2.3 / +2.3 / +0.5", "+0.6 / +3.2 / -0.1", "+0.3"
   "``u_equalizer_0.g_tap[5].common_product[11]``", "ABCD", "+7.3", "+7.9", "+11.5", "+8.2", "+11.8", "-2.9 / +2.6 / +1.0", "+0.6 / +3.6 / +0.0", "+0.3"
   "``u_interpolator_1.g_part[1].g_row[1].outer[19]``", "CD", "+7.0", "+9.1", "+11.8", "+9.1", "+11.8", "-0.5 / +2.8 / +0.7", "+0.3 / +2.5 / -0.1", "+0.0"
   "``u_interpolator_1.g_part[1].g_row[0].inner[23]``", "BD", "+7.5", "+8.5", "+11.2", "+9.2", "+12.0", "-0.5 / +2.2 / +0.4", "-0.1 / +3.1 / -0.1", "+0.8"
   "``u_interpolator_1.g_part[1].g_row[1].outer[23]``", "D", "+6.8", "+10.0", "+12.0", "+10.0", "+12.1", "-0.1 / +2.7 / +0.7", "+0.0 / +2.4 / +0.0", "+0.1"
   "``u_interpolator_0.g_part[1].phase3[22]``", "BD", "+8.2", "+9.2", "+11.7", "+9.6", "+12.1", "-0.3 / +1.9 / +0.3", "+0.5 / +2.4 / -0.1", "+0.4"
   "``u_equalizer_0.g_tap[0].i_product[22]``", "ACD", "+9.5", "+7.9", "+11.9", "+8.1", "+12.2", "-0.3 / -0.6 / -0.1", "+0.5 / +3.8 / +0.0", "+0.3"
   "``u_interpolator_0.g_part[0].g_row[0].inner[18]``", "D", "+6.2", "+10.4", "+12.2", "+10.5", "+12.3", "+1.4 / +2.9 / +0.7", "+0.1 / +1.8 / -0.1", "+0.1"
   "``u_equalizer_0.g_tap[5].common_product[23]``", "C", "+7.1", "+8.4", "+12.9", "+8.5", "+13.0", "-2.9 / +3.7 / +0.7", "+0.7 / +4.3 / +0.0", "+0.1"
   "``u_equalizer_0.g_tap[4].common_product[16]``", "C", "+9.7", "+8.5", "+12.9", "+8.6", "+13.1", "-3.1 / +2.4 / +0.1", "+1.7 / +3.1 / -0.1", "+0.2"
   "``u_equalizer_0.g_tap[5].i_product[15]``", "AC", "+7.5", "+7.3", "+12.8", "+7.7", "+13.3", "-2.4 / +2.1 / +0.6", "+0.7 / +5.4 / +0.0", "+0.5"
   "``u_interpolator_1.g_part[0].g_row[0].inner[25]``", "C", "+6.4", "+8.1", "+13.6", "+8.4", "+13.8", "-0.5 / +1.8 / +1.2", "+0.5 / +5.0 / +0.0", "+0.2"
   "``u_interpolator_0.g_part[1].g_row[2].inner[25]``", "AB", "+7.5", "+7.6", "+11.1", "+14.3", "+17.8", "-1.4 / +1.8 / +0.6", "+0.7 / +3.1 / -0.1", "+6.7"
   "``u_engine.g_delta[2].u_delta.sum_upper[57]``", "AB", "+2.3", "+6.2", "+9.2", "+20.2", "+23.1", "+1.3 / +2.6 / +0.4", "-0.6 / +4.1 / +0.0", "+14.0"
   "``u_engine.g_delta[3].u_delta.sum_upper[57]``", "A", "+5.1", "+8.0", "+12.5", "+21.9", "+26.3", "+0.8 / +1.4 / +0.5", "-0.4 / +5.8 / -0.1", "+13.8"
   "``u_engine.u_step.reference_row[52]``", "AB", "-39.0", "-32.0", "-27.0", "+25.5", "+29.8", "+2.6 / +3.9 / +0.6", "+0.1 / +5.6 / -0.1", "+56.8"
   "``u_engine.u_step.reference_row[51]``", "AB", "-16.6", "-8.1", "-2.5", "+43.1", "+48.1", "+3.9 / +3.8 / +0.6", "+0.3 / +5.7 / -0.1", "+50.6"

Hold paths
----------

Slack at FF in func, worst in sign-off first, split in the same way. The remainder of each change is the library hold
time and, on the paths from input ports, the port's input delay.

.. list-table:: Hold slack change over the 25 paths (ps, + is more slack in the second setting)
   :header-rows: 1

   * - Cell type or term
     - Extraction, B - A
     - Extraction, D - C
     - Timer, D - B
     - Timer, C - A
   * - SDFHx1, SDFHx4, clock to output (21 arcs)
     - -5.3
     - -5.3
     - -0.1
     - 0.0
   * - INVx4, INVx5, BUFx2, BUFx4 (9 arcs)
     - -2.9
     - -2.9
     - 0.0
     - 0.0
   * - FAx1, A to SN (1 arc)
     - -0.2
     - -0.2
     - +16.3
     - +16.3
   * - input port drivers (4 ports)
     - -0.8
     - +0.6
     - +15.2
     - +13.8
   * - wires
     - +2.5
     - +1.1
     - -15.2
     - -13.8
   * - clock latency, launch and capture
     - -5.6
     - -2.0
     - +2.7
     - -0.9
   * - clock reconvergence pessimism
     - +2.0
     - +2.1
     - +0.3
     - +0.2
   * - library hold time
     - +1.2
     - +1.1
     - +0.8
     - +1.0
   * - total
     - -9.0
     - -5.6
     - +20.0
     - +16.6

.. csv-table:: Hold slack at FF (ps)
   :header: "Endpoint", "In the 20 worst of", "Estimate", "A", "B", "C", "D", "A - estimate: clock / cells / wires", "B - A: clock / cells / wires", "D - B"

   "``u_snapshot.u_bank_0.u_ram/wd_in[51]``", "ABCD", "+10.7", "+5.7", "+4.1", "+5.0", "+4.0", "-3.4 / -2.4 / +0.8", "-0.6 / -1.6 / +0.6", "+0.0"
   "``u_snapshot.u_bank_0.u_ram/addr_in[5]``", "ABCD", "+11.8", "+9.6", "+7.6", "+8.9", "+7.6", "-3.2 / -0.4 / +1.5", "-0.7 / -1.8 / +0.5", "+0.0"
   "``input_reference[1]``", "ABCD", "+17.6", "+7.1", "+7.2", "+7.3", "+7.9", "-0.4 / -4.9 / -5.1", "-0.8 / +0.0 / +0.7", "+0.8"
   "``input_reference[8]``", "ABD", "+14.9", "+10.1", "+8.4", "+10.3", "+9.1", "-0.7 / -2.4 / -1.4", "-0.7 / -1.1 / +0.0", "+0.7"
   "``u_engine.u_error.ready_reference[29]/SI``", "ABCD", "+13.4", "+9.1", "+9.1", "+9.1", "+9.1", "-4.2 / -0.2 / +0.0", "+0.3 / -0.4 / +0.0", "+0.0"
   "``u_equalizer_0.g_tap[4].shadow_imag[3]/SI``", "ABCD", "+11.1", "+9.2", "+9.4", "+9.2", "+9.4", "-1.4 / -0.4 / +0.0", "+0.2 / -0.1 / +0.0", "+0.0"
   "``u_interpolator_1.history_q[6][4]/SI``", "ABCD", "+11.4", "+9.5", "+9.4", "+9.5", "+9.4", "-1.2 / -0.6 / -0.1", "+0.1 / -0.2 / +0.0", "+0.0"
   "``input_reference[6]``", "ABCD", "+15.0", "+9.8", "+8.7", "+10.0", "+9.5", "-0.4 / -2.9 / -1.9", "-0.8 / -0.8 / +0.6", "+0.8"
   "``u_interpolator_1.g_part[0].pair[0][3][1]/SI``", "ABCD", "+10.1", "+10.0", "+9.8", "+10.0", "+9.8", "+0.0 / -0.1 / +0.0", "-0.1 / -0.2 / +0.0", "+0.0"
   "``u_equalizer_0.g_tap[0].active_sum[11]/SI``", "ABCD", "+10.9", "+9.9", "+9.8", "+9.9", "+9.8", "-0.3 / -0.7 / +0.0", "+0.0 / -0.2 / +0.0", "+0.0"
   "``u_engine.g_delta[0].u_delta.product_rows[19]/SI``", "BD", "+11.9", "+10.3", "+9.9", "+10.3", "+9.8", "-0.6 / -0.8 / +0.0", "+0.0 / -0.3 / +0.0", "+0.0"
   "``u_engine.u_reciprocal.seed_value[2]/SI``", "ABCD", "+10.0", "+10.2", "+9.9", "+10.2", "+9.8", "+0.0 / +0.1 / +0.0", "-0.2 / -0.1 / +0.0", "+0.0"
   "``u_engine.u_power.sample_two[11]/SI``", "ABCD", "+10.2", "+9.9", "+9.9", "+9.9", "+9.9", "-0.1 / -0.2 / +0.0", "+0.0 / -0.1 / +0.0", "+0.0"
   "``u_interpolator_0.g_part[1].pair[1][2][8]/SI``", "ABCD", "+10.4", "+10.1", "+9.9", "+10.1", "+9.9", "-0.3 / -0.2 / +0.0", "+0.0 / -0.2 / +0.0", "+0.0"
   "``u_engine.u_step.weights[10]/SI``", "ABCD", "+10.3", "+10.1", "+9.9", "+10.1", "+9.9", "+0.3 / -0.4 / +0.0", "+0.1 / -0.4 / +0.0", "+0.0"
   "``u_equalizer_1.g_tap[0].q_product[1]/SI``", "ABCD", "+10.1", "+10.0", "+9.9", "+10.0", "+9.9", "+0.0 / -0.1 / +0.0", "+0.0 / -0.1 / +0.0", "+0.0"
   "``u_interpolator_1.history_q[1][13]/SI``", "ABCD", "+10.4", "+10.1", "+10.0", "+10.1", "+10.0", "-0.1 / -0.3 / +0.1", "+0.0 / -0.2 / +0.0", "+0.0"
   "``u_interpolator_1.history_i[2][3]/SI``", "ABCD", "+10.3", "+10.0", "+10.0", "+10.1", "+10.0", "-0.2 / -0.2 / +0.1", "+0.0 / -0.1 / +0.0", "+0.0"
   "``u_interpolator_1.g_part[0].pair[0][0][1]/SI``", "CD", "+10.4", "+10.2", "+10.1", "+10.2", "+10.1", "+0.1 / -0.1 / -0.2", "+0.0 / -0.2 / +0.0", "+0.0"
   "``u_interpolator_1.g_part[1].g_row[1].outer[0]/SI``", "D", "+10.8", "+10.3", "+10.1", "+10.3", "+10.1", "-0.2 / +0.0 / -0.4", "+0.0 / -0.2 / +0.0", "+0.0"
   "``u_equalizer_1.g_tap[2].product_imag[0]/SI``", "C", "+10.1", "+10.2", "+10.2", "+10.2", "+10.2", "+0.0 / -0.1 / +0.0", "+0.0 / -0.1 / +0.0", "+0.0"
   "``u_equalizer_1.g_tap[1].sum_real[11]/SI``", "AC", "+10.6", "+10.2", "+10.3", "+10.2", "+10.3", "-0.1 / -0.2 / +0.0", "+0.2 / -0.2 / +0.0", "+0.0"
   "``u_equalizer_0.g_tap[0].active_real[4]/SI``", "AC", "+10.3", "+10.1", "+10.4", "+10.1", "+10.4", "-0.1 / -0.2 / +0.0", "+0.4 / -0.2 / +0.0", "+0.0"
   "``input_sb1_i[0]``", "B", "+15.1", "+10.6", "+10.0", "+10.8", "+10.7", "+0.5 / -2.5 / -2.5", "-1.0 / +0.1 / +0.2", "+0.8"
   "``u_engine.u_step.reference_row[1]``", "AB", "+5.5", "+7.2", "+6.8", "+24.4", "+23.9", "+2.1 / -0.2 / -0.1", "+0.0 / -0.4 / +0.0", "+17.1"

Not measured
------------

Only mode func was timed, setup at SS and hold at FF. Setup at FF, hold at SS, the TT corner and mode shift were not
timed. Only the 29 setup paths and 25 hold paths above were compared, not the spread over all endpoints. The estimate
was read on the routed layout and not on the database of the last repair, which was not kept. Sign-off's own copies of
the sequential libraries, and its recovery, removal and gated-clock checks, were not applied in setting D, which still
reproduces sign-off's worst figures. The condition under which the router counts inputs as switching together was not
established. No flow was run and no change was tried.
