r36 Release 1.5: the four-phase reset indication, as an ECO on 1.4
===================================================================

The core of releases 1.0 to 1.4 cleared its reset indication on any high synchronized acknowledge. A second core reset
that ended while the node still acknowledged the first indication was cleared on its first edge out of reset, so the
node either never saw it or saw it only after raising a request that the core then accepted (DR-27).
``eco/handshake.patch`` makes the indication a four-phase handshake: a core reset sets ``indication_owed``, the
indication rises only while the acknowledge is low and falls on the acknowledge once out of reset, and the core arms
only once nothing is owed.

Testbench
---------

The patch adds ``test=reset_pair`` to the testbench (see "Reset indication of release 1.5" in
``doc/verification.rst``). The same testbench was run on the patched RTL and on the 1.4 RTL
(``make handshake-reset-pair``, ``make handshake-reset-pair-1.4``, Verilator on three jobs):

.. list-table::
   :header-rows: 1

   * - RTL
     - Period, ps
     - Ring offsets, ns
     - Result
   * - 1.5
     - 645
     - 0.25, 2, 6.131
     - ``reset_pair``, ``core_reset`` and ``ring_reset`` pass. 239 to 249 of the 366 writes answered RESET, the
       latest 36.8 ns after the core left its last reset
   * - 1.5
     - 678
     - 0.25, 2, 6.131
     - all nine runs pass, latest RESET header 35.4 ns after the last reset
   * - 1.4
     - 645
     - 2
     - ``BENCH FAIL: 14 errors``, each a write answered OK and performed after a second reset that began 1.8 to
       12.0 ns after its header, with the second reset 42 to 60 cycles after the first
   * - 1.4
     - 678
     - 2
     - ``BENCH FAIL: 20 errors``, 18 of them as at 645 ps (second reset 44 to 60 cycles after the first, 0.8 to
       14.7 ns after the header) and two writes answered RESET that were performed

.. code-block:: text

   ERROR [51833] reset pair 165 (second reset 42 cycles after the first, header 2): write of 1 answered OK was performed after a reset that began 1.783 ns after its header
   handshake-reset-pair-1.4: the reset pair run fails on the RTL of release 1.4, as it must

A first version of the run failed on the 1.4 RTL once the second reset was swept further than the committed range (up
to 150 cycles after the first). A write answered RESET before the second reset began was held to the window of the
second reset. The run now judges each RESET answer against the reset that it follows. With that version, the sweep to
150 cycles on the 1.4 RTL printed its first 40 misses at second resets 38 to 77 cycles after the first, and on the 1.5
RTL all 906 pairs passed at 645 and 678 ps from the three ring clock offsets, the latest RESET header 36.6 ns after
the core left its last reset. This wider sweep is not part of the committed testbench.

The two DR-14 faults no longer apply to the new code, so ``tests/faults/handshake/`` plants them again on it, and
``dr27_indication_on_old_acknowledge`` plants the 1.4 behaviour. Each failed the testbench when run alone on the
copy, and sign-off caught all 24 faults, the new one by ``test=reset_pair`` alone.

A new layout, given up
----------------------

The patched copy was first laid out afresh with the flow and settings of 1.4. Global route gave +11.7 ps against 17.0
for 1.4, and detailed route +1.3 ps against 15.9, on a path from ``u_interpolator_1`` into ``u_recombiner.mixed_phase1``
through five full adders, which were SLVT already. The recovery's threshold steps and two clock leaves brought it to
10.5 ps, under its 15 ps margin, and the threshold recovery then lost 0.2 ps on clock pins of changed flops that its
take-back does not follow, so it stopped:

.. code-block:: text

   power: 2 clock leaves changed threshold, setup 10.5 ps at SS, hold 14.6 ps at FF
   power: after, setup 10.3 ps at SS, hold 14.6 ps at FF
   Error: power.tcl, 111 power: setup slack 10.3 ps lies under the margin after the changes

The change itself needs one flop and a few gates far from that path, so the routed 1.4 layout was changed instead.

ECO on the routed 1.4 layout
----------------------------

``eco/handshake.tcl`` finds the gates that set the indication and the arming by their functions, adds the owed flag
and five gates beside the indication register, rewires two pins of the indication's AO21 and one pin of the arming's
AO32, clocks the flag from the indication register's leaf and stitches it after that register:

.. code-block:: text

   eco: u_registers._0870_ sets the indication and u_registers._0865_ the arming, with the inverted indication on A3
   eco: u_registers.reset_indication$_SDFFE_PP1P_ renamed u_registers.reset_indication$_DFFE_PP_
   eco: the flag is stitched between the indication register and u_snapshot.request_data[53]$_DFF_P_
   eco: 6 cells added, 6 new nets, 8 nets changed, 6 wires destroyed
   eco: detailed route left 0 violations
   eco: final, setup at the slow corner: design -121.9 ps, changed flops 163.3 ps
   eco: final, hold at the fast corner: design 13.5 ps, changed flops 27.7 ps
   layout_changes: Cells added 6, removed 0, moved 0, resized 0, renamed 1
   layout_changes: Nets added 6, removed 0, with other wiring 7

The design figures of the ECO's log come from the flow's own constraints, in which ``scan_en`` is free. The first
proof of the routed netlist against the patched RTL ended INCONCLUSIVE ("no relation between the registers was found"),
since the register kept the name of 1.4, ``$_SDFFE_PP1P_``, while the patched synthesis names it ``$_DFFE_PP_``. A copy
of the netlist with that one name changed was proved EQUIVALENT, so the ECO renames the register in place, and the
change count follows the rename (``--renamed``). Given a renamed pair that is not one cell of the start, and run on the
new layout without the list, the count fails.

Own checks (``make handshake-checks``), all passing:

.. code-block:: text

   check_flow: setup_slack_func_slow_ps = 14.9  ok
   check_flow: hold_slack_func_fast_ps = 13.2  ok
   check_flow: setup_slack_shift_slow_ps = 531.5  ok
   SCAN PASS: 8 chains of 1677 to 1679 flops shift the pattern in simulation
   CELLS PASS: SLVT 16.6% of 88231 cells, register fanout at most 24
   equiv: EQUIVALENT (exit 0) (synthesized netlist, and routed netlist with scan_en at 0)
   FOUR-STATE PASS: 2 runs, no unknown control output after reset
   build/sram_gating/final.def: OK
   build/handshake/final.def: OK

One make of the own checks ran with ``PNR_THREADS=6``, which the stage stamps count, so it started the 1.4 stages again
on six threads. It was stopped, the 1.4 stages were run again on eight threads, and the 1.4 DEF matched
``eco/release_1.4.md5``.

Sign-off
--------

The first whole run, ``signoff run signoff/coypu_rcb_handshake.toml -j 12 --record``, failed frozen alone: its except
list named the five new gates, which change neither placement nor the tree. With the list cut to the new flop and the
renamed register, the second whole run ended:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 132 s
   PASS  bench        16 of 16 items passed, 144 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 651 s
   PASS  power        4 of 4 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       24 of 24 items passed, 378 s
   SIGNOFF PASS coypu_rcb_handshake: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r34)
     - 1.5
   * - Setup, func SS, TT, FF (ps)
     - +12.4, +155.7, +187.3
     - +12.4, +155.8, +187.9
   * - Setup, shift SS (ps)
     - +533.7
     - +533.7
   * - Hold, SS, TT, FF (ps)
     - +39.4, +26.5, +12.2
     - +39.4, +26.5, +12.8
   * - Power (mW)
     - 66.64
     - 66.64
   * - IR drop, VDD and VSS
     - 1.67%, 1.53%
     - 1.67%, 1.53%
   * - Coverage, lines and branches
     - 99.0%, 97.5%
     - 99.0%, 97.6%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Placed cells
     - 88,225
     - 88,231
   * - Cells added and nets rerouted (goals 12 and 30)
     -
     - 7 (the renamed register counts as one) and 13

The port arcs of the 1.5 views differ from those of 1.4 by at most 0.1 ps (``make handshake-port-timing``).

Not run: a fresh layout from the 71,702-cell synthesis of the patched RTL past the recovery, and any release run of
releases 1.0 to 1.4 after this change (r37 rebuilds 1.4 as the ECO's start and checks its DEF).
