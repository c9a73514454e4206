r33 Release 1.4: layouts of the gated SRAM clocks
=================================================

Release 1.4 was laid out afresh from the patched copy (``eco/overrange.patch``, then ``eco/sram_gating.patch``) with
the settings of release 1.3 (``flow/fast.mk``), its pins and its outline. Synthesis gave 75,555 cells against 74,170
for 1.3, with the ten macro gates and their enable gates added. Every attempt below was judged after the tree and on the
routed layout, since one flow run to GDS takes about ten minutes on eight threads here. Slack is the flow's own at SS
and FF unless marked as sign-off's, with the func constraints at 645 ps.

Attempt 1: the synthesized gate in place of the macro's clock buffer
--------------------------------------------------------------------

The layout takes each macro's gate off the tree with its macro, moves it to the macro's clock pin and, after the tree,
feeds it from the net that fed the macro's own buffer in 1.3 (``flow/cts.tcl``, ``flow/post_cts.tcl``). Scan
insertion keeps the gate's test enable tied low (``flow/scan_swap.tcl``):

.. code-block:: text

   scan: 13068 flops swapped to scan flops, 108 clock gates on scan_en
   scan: 10 macro clock gates keep their test enable tied low
   cts: 10 SRAM clock pins held off the tree
   cts: 10 of them through a clock gate beside the macro

Timing closed (+15.0 ps setup at SS, +16.3 ps hold at FF), but the synthesized ``ICGx1_ASAP7_75t_R`` drives a
25 fF macro clock pin. Its output slew was 0.39 ns at SS and its delay about 170 ps, so each macro was clocked
about 165 ps after it had been in 1.3 (``make sram-gating-macro-paths``). Sign-off failed on slew alone:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 10 pins over; worst u_snapshot.u_bank_5.u_macro_gate.u_cell/GCLK 0.3867 ns (at most 0.32)
   power_mw=66.202 setup_slack_ns=0.011763 hold_slack_ns=0.015601

The design review of the change found the same fault from the Liberty (DR-25 in :doc:`../doc/design_review`), and
counted 2,037 hold buffers ahead of the macro inputs on this layout, against 304 in 1.3.

Attempt 2: a four-fold SLVT gate
--------------------------------

``MACRO_GATE_CELL = ICGx4_ASAP7_75t_SL`` swaps each gate as it is moved. Timed on the routed attempt 1 with one gate
swapped by hand, the tap store's macro clock arrived at 292 to 318 ps for ICGx5 to ICGx2 (SLVT), against 438 ps with
ICGx1 and 267.5 ps with the buffer of 1.3. ICGx4 gave 295 ps with 54 ps of slew, close to the tree's own leaves.

.. list-table:: Clock arrival at the macros and worst slack of their paths, SS, flow timing (ps)
   :header-rows: 1

   * - Layout
     - Macro clock
     - Into macros, setup
     - Out of macros, setup
     - Into macros, hold at FF
     - Hold buffers ahead of the macros
   * - 1.3 (r26 layout)
     - 260.1 to 275.9
     - 154.3
     - 292.9
     - 18.3
     - 304
   * - 1.4, attempt 2
     - 285.1 to 301.0
     - 138.1
     - 259.4
     - 15.0
     - 462

The gates keep the macros about 25 ps later than 1.3 did, so they are never clocked ahead of the registers around
them. The paths into the macros lose a little setup to the longer setup time that the gate's slew brings, the read path
out of the macros loses the 25 ps, and both keep over 138 ps. The gates' enables have 343 ps of setup at SS and 62 ps
of hold at FF. Sign-off then passed every check but slew, on 14 other pins:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst hold23462/Y 0.4112 ns (at most 0.32), hold23451/Y 0.3937 ns (at most 0.32)
   power_mw=66.5 setup_slack_ns=0.011434 hold_slack_ns=0.010063

Each is a ``BUFx2_ASAP7_75t_R`` that the hold repair after the tree put on the shared write data of the snapshot
banks, driving six macro pins over some 140 um (53 fF). With the macros clocked later, their inputs need more hold
delay than in 1.3, and the repair placed it on the trunk of the broadcast.

Attempt 3: slew repair after the hold repair
--------------------------------------------

A second ``repair_design`` after the timing repair of the tree stage, followed by another timing repair, cut the slew
faults after routing from 14 to 4 but took hold at FF from 8.5 to 7.5 ps. It was dropped.

Attempt 4: slew repair by threshold on the routed layout
--------------------------------------------------------

The recovery stage on the routed layout now moves the driver of each pin over its slew limit one threshold down in
place, where a release asks for it (``flow/lowpower/slew.tcl``, ``SRAM_GATING_SLEW_REPAIR = 1``). The cells keep their
footprint, so every wire stays as routed, and a change that breaks the hold floor is taken back:

.. code-block:: text

   power: 14 pins over their slew limit before the slew repair
   power: slew repair made 16 threshold changes, 0 pins remain over their limit
   power: before, setup 15.8 ps at SS, hold 8.5 ps at FF, 0 slew and 0 capacitance faults
   power: after, setup 15.0 ps at SS, hold 8.6 ps at FF

Every pin then met its slew limit, but the own check of the routed layout found one clone with 26 loads, over the
specification's 24:

.. code-block:: text

   cells:     26 loads  u_engine.u_step.step_shift[3]$_DFF_P__clone2/QN  net u_engine._0194__clone2
   cells: FAIL: 1 register outputs drive more than 24 loads

The clone had 24 loads after placement, 25 after the tree and 26 after routing. The timing repairs of those two stages
remove buffers on late paths (185 at global route) and hand the buffers' loads to their driver.

Attempts 5 to 7: the fanout after the repairs
---------------------------------------------

.. list-table:: Routed layouts, flow timing, 645 ps
   :header-rows: 1

   * - Attempt
     - Levers
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Result
   * - 5
     - cloning to 22 loads (``CLONE_LOAD_LIMIT = 22``)
     - +15.0
     - +14.3
     - a register with 25 loads after the tree's repair, and one hold buffer, already SLVT, at 321.5 ps of slew
   * - 6
     - cloning to 22 loads, repairs keep their buffers (``SKIP_BUFFER_REMOVAL = 1``)
     - +14.1
     - +8.3
     - at most 22 loads at every stage, but the recovery stopped under its 15 ps margin and wrote no layout
   * - 6a
     - as 6, recovery margin 16 ps
     - +14.1
     - +8.3
     - the same stop
   * - 7
     - cloning to 24 loads, repairs keep their buffers
     - +15.0
     - +13.0
     - at most 24 loads, no slew fault after the threshold repair of one pin, every own check of the flow passes

In attempts 6 and 6a the recovery took back every change on the paths under its margin and on the cells that their
nets drive, and the worst path stayed at 14.1 ps with nothing left to take back. Attempt 7 is the layout of release
1.4. Its sign-off is r34.

Not tried
---------

Feeding each gate one tree stage higher would bring the macros back towards the arrival of 1.3 and need fewer hold
buffers. It was not tried, since one stage of the tree takes 25 to 47 ps at SS, more than the 25 ps that the gate adds,
and would clock the macros ahead of the registers around them.
