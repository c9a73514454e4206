Runs
====

The table lists every flow run that decided something, newest last. Each row names its record in this folder. Slack is
sign-off's at the slow corner unless marked, overflow is the global router's, DRC counts router violations, and area
is the die's. Cell counts are sign-off's figures (``synth_cells`` of the synthesized netlist, ``placed_cells`` of the
layout) unless the row names another source. Synthesis's own report counts the ten SRAMs too, 10 more. ``signoff.csv`` holds the figures of the last whole sign-off run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - synthesis
     - -47 (estimate)
     - 
     - 
     - 
     - 
     - 65,755
     - 16,126
     - r01_first_synthesis.rst
   * - r02
     - GDS, 203.04 x 133.92 um
     - +3.3 (flow)
     - 0
     - 
     - 0
     - 0
     - 77,048
     - 27,191 (die)
     - r02_first_route.rst
   * - r03
     - whole sign-off on r02
     - +17.4
     - 0
     - +9.4
     - 0
     - 0
     - 69,249 synthesized
     - 27,191 (die)
     - r03_signoff_first.rst
   * - r04
     - whole sign-off, 203.04 x 130.41 um
     - +10.5
     - 0
     - +8.7
     - 0
     - 0
     - 65,866 synthesized, 74,300 placed
     - 26,478 (die)
     - r04_signoff_resized_die.rst
   * - r05
     - whole sign-off, SIGNOFF PASS
     - +9.3
     - 0
     - +4.0
     - 0
     - 0
     - 65,866 synthesized, 74,437 placed
     - 26,478 (die)
     - r05_signoff_pass.rst
   * - r06
     - timing analysis of r05: two timers by two extractions
     - -32.1 (flow check), +9.3 (sign-off)
     - 
     - +4.0
     - 
     - 
     - 
     - 
     - r06_flow_against_signoff.rst
   * - r07
     - GDS at TAPS = 7 in the r05 outline (trial)
     - +8.1 (flow)
     - 0
     - 
     - 
     - 0
     - 73,770 synthesized, 82,873 placed
     - 26,478 (die)
     - r07_taps7_trial.rst
   * - r08
     - GDS, 203.04 x 137.70 um; slack, electrical and clocks checks
     - +13.6
     - 0
     - +9.2
     - 0 (75 edges over the adjusted capacity, all with free tracks)
     - 0
     - 82,317 placed
     - 27,958 (die)
     - r08_outline_taps7.rst
   * - r09
     - GDS with a 15 ps hold repair margin; slack check
     - +14.6
     - 0
     - +9.1
     - 0
     - 0
     - 82,991 placed
     - 27,958 (die)
     - r09_hold_margin.rst
   * - r10
     - whole sign-off with register cloning, SIGNOFF PASS
     - +12.0
     - 0
     - +12.0
     - 0
     - 0
     - 73,311 synthesized (sign-off's synth_cells; 73,238 without buffers and ties), 82,945 placed
     - 27,958 (die)
     - r10_signoff_taps7.rst
   * - r11
     - release 1.0 from a clean checkout, SIGNOFF PASS with --release
     - +12.0
     - 0
     - +12.0
     - 0
     - 0
     - 73,311 synthesized, 82,945 placed
     - 27,958 (die)
     - r11_release.rst
   * - r12
     - rebuild of release 1.0 from a clean checkout, DEF bit-identical to r10
     - 
     - 
     - 
     - 
     - 
     - 73,311 synthesized, 82,945 placed
     - 27,958 (die)
     - r12_release_1_0_rebuild.rst
   * - r13
     - release 1.1 ECO on the r10 layout, partial sign-off runs
     - +12.0
     - 0
     - +12.2
     - 2 tracks in the global routes read back, not rerouted
     - 0
     - 74,170 synthesized, 83,441 placed (496 added)
     - 27,958 (die)
     - r13_overrange_eco.rst
   * - r14
     - whole sign-off of release 1.1, SIGNOFF PASS
     - +12.0
     - 0
     - +12.2
     - 
     - 0
     - 74,170 synthesized, 83,441 placed
     - 27,958 (die)
     - r14_overrange_signoff.rst
   * - r15
     - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 0d20973, SIGNOFF PASS on both
       configurations
     - +12.0
     - 0
     - +12.2
     - 
     - 0
     - 74,170 synthesized, 83,441 placed (1.0: 73,311 and 82,945)
     - 27,958 (die)
     - r15_release_1_1.rst
   * - r16
     - power of release 1.1 by group and kind on r15's database and activity, and the levers
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r16_power_breakdown_1_1.rst
   * - r17
     - release 1.2, first layouts t2, t4 and t5a, partial sign-off (slack, electrical, power)
     - +8.7, +9.9, +11.2
     - 0
     - +12.0, +10.5, +8.7
     - 88 (t2), 70 (t5a) tracks at global route
     - 0
     - 74,170 synthesized
     - 27,958 (die)
     - r17_lowpower_first_layouts.rst
   * - r18
     - release 1.2, repair past the margin and fewer clones (t5B), partial sign-off
     - +13.7
     - 0
     - +11.8
     - 78 tracks at global route
     - 0
     - 74,170 synthesized
     - 27,958 (die)
     - r18_lowpower_third_attempt.rst
   * - r19
     - whole sign-off of release 1.2 (layout of r18): SIGNOFF OPEN, 31 passed, the power goal open, after a first run
       whose RTL check stopped on the clone list's names
     - +13.7
     - 0
     - +11.8
     - 78 tracks at global route
     - 0
     - 74,170 synthesized, 83,045 placed
     - 27,958 (die)
     - r19_lowpower_signoff.rst
   * - r20
     - release 1.2, clock gates on 2,937 flops driven by their own data, partial sign-off (power, slack, electrical)
     - +10.2
     - 0
     - +11.6
     - 
     - 0
     - 74,170 synthesized
     - 27,958 (die)
     - r20_lowpower_data_gates.rst
   * - r21
     - whole sign-off of release 1.2 with data clock gates and a setup margin of 15 ps: SIGNOFF PASS, 97.2 mW
     - +13.1
     - 0
     - +11.6
     - 75 tracks at global route, 44 after repair
     - 0
     - 74,170 synthesized, 88,660 placed
     - 27,958 (die)
     - r21_lowpower_signoff.rst
   * - r22
     - release run of 1.0, 1.1 and 1.2 from a clean checkout of e63f280: SIGNOFF PASS on all three with --release
     - +12.0, +12.0, +13.1
     - 0
     - +12.0, +12.2, +11.6
     - 
     - 0
     - 88,660 placed (1.2)
     - 27,958 (die)
     - r22_release_1_2.rst
   * - r23
     - release 1.3, setup budget of the routed 1.2 layout at 645 ps, no layout
     - -18.0 (flow)
     - -30.3 (flow)
     - 
     - 
     - 
     - 88,660 placed (1.2)
     - 27,958 (die)
     - r23_fast_budget.rst
   * - r24
     - release 1.3, attempt 1: first layouts at 645 ps, netlists synthesized at 645 and 678 ps, repair after the tree
       first at 678 ps, then at 645 ps
     - -12.8 and +1.3 (flow, routed)
     - -4.9 and 0 (flow, first pass -4.9 and -2.4)
     - +9.3 (flow, FF)
     - 
     - 0
     - 70,076 and 74,180 synthesized
     - 27,958 (die)
     - r24_fast_first_layouts.rst
   * - r25
     - release 1.3, attempts 2 and 3: capture flops and clock leaves by threshold on an LVT tree, then an SLVT clock
       tree, through recovery
     - +10.9 (LVT tree), +15.0 (SLVT tree, flow)
     - 0
     - +9.3, +10.4 (flow, FF)
     - 68 tracks at global route
     - 0
     - 74,170 synthesized, 86,289 placed
     - 27,958 (die)
     - r25_fast_clock_levers.rst
   * - r26
     - whole sign-off of release 1.3 (layout of r25 at 8 threads): SIGNOFF FAIL, every layout check passed, three
       bench runs fail at 645 ps on the locked testbench's own scheduling, no record row yet
     - +15.9
     - 0
     - +16.0
     - 68 tracks at global route
     - 0
     - 74,170 synthesized, 86,289 placed
     - 27,958 (die)
     - r26_fast_signoff.rst
   * - r27
     - whole sign-off of release 1.3 with its five open items in tb/pending and --record: SIGNOFF OPEN, 26 passed
     - +15.9
     - 0
     - +16.0
     - 68 tracks at global route
     - 0
     - 74,170 synthesized, 86,289 placed
     - 27,958 (die)
     - r27_fast_signoff_record.rst
   * - r28
     - release run of 1.0 to 1.3 from a clean checkout of 58fed77: SIGNOFF PASS on 1.0, 1.1 and 1.2 with --release,
       SIGNOFF FAIL on 1.3 on its five open testbench items, all four DEFs bit for bit
     - +12.0, +12.0, +13.1, +15.9
     - 0
     - +12.0, +12.2, +11.6, +16.0
     - 
     - 0
     - 86,289 placed (1.3)
     - 27,958 (die)
     - r28_release_1_3.rst
   * - r29
     - testbench plans ring headers from the clk edges it sees: the three ring-timed runs pass at 41 core periods from
       600 to 720 ps, all eleven at 645 and 678 ps from five ring offsets, coverage and mutants at 645 ps as in 1.2
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r29_bench_ring_plan.rst
   * - r30
     - whole sign-off of the 1.3 layout with the fixed testbench and --record: SIGNOFF PASS, 31 passed
     - +15.9
     - 0
     - +16.0
     - 68 tracks at global route
     - 0
     - 74,170 synthesized, 86,289 placed
     - 27,958 (die)
     - r30_fast_signoff_1_3_1.rst
   * - r31
     - release run of 1.0 to 1.3.1 from a clean checkout of da158e1: SIGNOFF PASS with --release on all four
       configurations, all four DEFs bit for bit
     - +12.0, +12.0, +13.1, +15.9
     - 0
     - +12.0, +12.2, +11.6, +16.0
     - 
     - 0
     - 86,289 placed (1.3.1)
     - 27,958 (die)
     - r31_release_1_3_1.rst
   * - r32
     - release 1.4, enabled cycles of each SRAM in the workload (RTL simulation, whole run): 0.617% of the macro clock
       cycles, an expected 67.7 mW against the goal of 80.0 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r32_sram_gating_enables.rst
   * - r33
     - release 1.4 layouts, seven attempts at 645 ps: gate drive, slew of hold buffers, register fanout after repair;
       attempt 7 routed with every own check passing
     - +15.0 (flow)
     - 0
     - +13.0 (flow, FF)
     - 54 tracks at global route
     - 0
     - 75,555 synthesized, 88,225 placed
     - 27,958 (die)
     - r33_sram_gating_layouts.rst
   * - r34
     - whole sign-off of the 1.4 layout with --record: SIGNOFF PASS, 31 passed, 66.64 mW
     - +12.4
     - 0
     - +12.2
     - 54 tracks at global route
     - 0
     - 75,555 synthesized, 88,225 placed
     - 27,958 (die)
     - r34_sram_gating_signoff.rst
   * - r35
     - release run of 1.0 to 1.4 from a clean clone of 3e602e9: every DEF bit for bit, SIGNOFF PASS on all five
       configurations with --release
     - +12.0, +12.0, +13.1, +15.9, +12.4
     - 0
     - +12.0, +12.2, +11.6, +16.0, +12.2
     - 
     - 0
     - 88,225 placed (1.4)
     - 27,958 (die)
     - r35_release_1_4_run.rst
   * - r36
     - release 1.5: a fresh layout stopped in recovery at +10.3 ps (flow), then the ECO of six cells on the routed 1.4
       layout and its whole sign-off: SIGNOFF PASS, 31 passed
     - +12.4
     - 0
     - +12.8
     - 
     - 0
     - 71,702 synthesized (proofs only), 88,231 placed
     - 27,958 (die)
     - r36_handshake_eco.rst
   * - r37
     - release run of 1.5 from a clean clone of a1bbdc2, resumed at 1212244: the 1.4 and 1.5 DEFs bit for bit,
       SIGNOFF PASS with --release
     - +12.4
     - 0
     - +12.8
     - 
     - 0
     - 88,231 placed
     - 27,958 (die)
     - r37_release_1_5_run.rst
