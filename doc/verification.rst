Verification
============

The design is verified at three levels: the reference model against hand-worked and independent computations, the RTL
against the model in the top-level testbench, and the layout against the RTL by equivalence and by the sign-off command.

Reference model
---------------

``model/coypu_rcb_model.py`` computes every output bit of the data path, capture, and the update engine from the
specification, with plain Python integers. ``python3 model/check_model.py`` compares it with hand-worked values, exact
fraction rounding, floating-point mixers and the upsampled 31-tap prototype, and checks that training converges on a
synthetic record. With ``--corrupt`` it alters four expected values and must fail.

Testbench
---------

``tb/coypu_rcb_tb.sv`` drives the ports only and compares every output cycle and every log word with expected values that
``tests/gen_cases.py`` writes from the model into ``tests/cases/``. ``python3 tests/gen_cases.py --check`` regenerates the
cases and compares them with the committed files. Each run ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - Sustained traffic, a capture, a training run, the full log compared, the trained set selected and the output
       compared on every cycle. Prints ``FIGURE latency_cycles``, ``FIGURE update_cycles`` and ``FIGURE train_cycles``, and
       gives the activity for power
   * - ``test=core_reset``
     - Core resets in mid-traffic: one cutting a capture and an open write, one shorter than a ``ring_clk`` period, one
       from 1 to 12 ns after a ring edge, one during training. A ring access and a sample in the first cycle after each.
       Four 4 ns resets placed around the header of a write of ``MU_SHIFT``, where a write answered RESET must have no
       effect, and sixteen one-cycle resets from the last cycles of a capture on, each of which must clear
       ``RECORD_VALID`` and make a training command answer ERROR
   * - ``test=ring_reset``
     - Ring resets cutting a training command, a request sent during the reset, and an access in the first ring cycle after
       each
   * - ``test=switch``
     - Five set switches in mid-traffic, every output around each one compared with exactly one set
   * - ``test=capture_phase``
     - Sixteen captures covering every strobe phase and several values of ``REF_DELAY``, record layout and first updates
       compared
   * - ``test=parity``
     - Training after core resets at both strobe parities, and on a record whose best taps are imaginary. The trained set is
       selected and the output sign and error compared
   * - ``test=corner``
     - Zero record, full-scale regressor with extreme taps, both start modes, invalid samples and one subband invalid, a
       strobe gap and a ``REF_DELAY`` write during capture. A run on the zero record with eight reference words rewritten
       by firmware, whose regressor powers of 1 to 7 give deltas far outside the tap range
   * - ``test=resources``
     - Register reset values and masks, ERROR cases, ring forwarding, a word written and read back in every snapshot
       bank, and every BUSY outcome of the shared-resource table

``scripts/four_state_sim.py`` runs the two reset runs in the four-state simulator and fails when any control output
(``out_valid``, ``ring_out_valid``) is unknown after reset. With ``--bad-input`` it feeds an unknown valid bit and must fail.

Runs across the TAPS range
--------------------------

The design is built at ``TAPS`` = 7, and ``make bench-range`` also runs the testbench at 3 and 8, the ends of the accepted
range. For each size, ``scripts/bench_range.py`` writes the cases with ``tests/gen_cases.py --taps N --out FOLDER`` into
``build/range/``, builds the testbench in Verilator with the define ``BENCH_TAPS`` set to that size, and runs
``test=workload``, ``test=switch`` and ``test=corner`` side by side. With the define, the testbench passes ``TAPS`` to the
design and fails at the start on cases written for another size. Without it, as in sign-off, the design keeps its own
value. The script fails on a failed or timed-out run, on a missing ``FIGURE`` line of the workload, on an update loop over
15 cycles or a training run over 2,048 cycles, and when Verilator is missing. The target takes about three minutes with
four build jobs.

.. list-table:: Workload figures by size
   :header-rows: 1

   * - ``TAPS``
     - Update loop
     - 128 updates
     - Latency
   * - 3
     - 9 cycles
     - 1,177 cycles
     - 14 cycles
   * - 7
     - 13 cycles
     - 1,697 cycles
     - 14 cycles
   * - 8
     - 14 cycles
     - 1,827 cycles
     - 14 cycles

The loop takes ``TAPS`` + 6 cycles at each of these sizes. With ``--bad-input`` each size gets the cases of the other end
of the range, and every run fails on the size check. All eight runs of the testbench pass at 3 and 8 as well (``--tests``
with every run name), although the target runs three of them.

``make bench-range-fault`` builds ``TAPS`` = 8 with the reciprocal's ``valid_out`` stuck at 1 in a copy of
``rtl/reciprocal.sv``, and passes only when a run fails. The copy is built without the RTL's assertions, as the mutants
are, so only the testbench can catch the fault. The logged steps of the workload and corner runs differ from the model at
8, and also at 7, so the sign-off mutant run at 7 now catches it. At ``TAPS`` = 3 the fault passes all three runs, and at
6 it survived every earlier mutant run. At these sizes the regressor power still holds its value in the cycle after its
valid, so the gain is the same.

Known weaknesses
----------------

The last mutant run at ``TAPS`` = 7 caught 28 of 30 mutants over all modules, with one more proved equivalent, and 17 of
20 in control logic. The five below survive, because no port shows them under the traffic that :doc:`interface` allows.
The testbench drives and watches the ports only, as the sign-off command requires of a bench, so it cannot assert on an
internal enable such as the log macro's. Each mutant was also planted in a copy of its file, built without assertions at
``TAPS`` = 3 and 8, and passed all eight runs at both sizes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test can fail on it
   * - ``ring_node.sv`` line 93, ``send_header`` ignores ``ring_in_valid``
     - The node holds its response header while a word arrives, and the mutant sends it at once, so the arriving
       packet is dropped. A word reaches a node that holds a response only when a second request, or the response to
       one, is on the ring while a request is open. The interface allows one outstanding request on the whole ring and
       states that such a request can be lost, so both outcomes meet it. A packet of type 00 in that window is dropped
       either way and only moves the response by two ring cycles, whose timing is not specified
   * - ``update_log.sv`` line 21, the log request enable stuck at 1
     - The log macro then reads the word at ``MEM_ADDR`` on every cycle without a training write. ``MEM_RDATA`` takes
       the log's read register only in the cycle of a firmware log read, at the same ``MEM_ADDR``, because the core
       runs one access at a time. Only the macro's activity changes
   * - ``update_step.sv`` line 315, ``weight_valid`` set in reset
     - One stray valid runs down the step pipeline after a reset and can reload the held step when a reset of under
       six cycles cuts an update. Every update loads its own step before its deltas and its log word, and training
       needs a new capture after a core reset, so the stray step never reaches a tap, the log or a port
   * - ``update_error.sv`` line 134, ``partial_valid`` stuck at 1
     - The held error then also loads when the last-group flag of an update cut by a short reset leaves the pipeline.
       The next update overwrites it before it is logged
   * - ``update_regressor.sv`` line 57, the tap-0 register loads on every transfer cycle
     - It loads the same word on the other ``TAPS`` - 1 cycles of the transfer, so only power changes. One mutant run
       set it aside as such, and the later ones left its proof undecided, which counts as a survivor

Ring traffic against the core clock
-----------------------------------

``ring_clk`` runs at 10 ns, asynchronous to ``clk``. Where a run needs a ring header in a chosen ``clk`` cycle, the
testbench holds one high phase of ``ring_clk`` longer, so that the next rising edge falls at the time it wants, with at
least 15 ns of notice. That time comes from the ``clk`` edges the testbench has seen: the time of the last edge, plus
the mean period since the first edge for each cycle ahead. ``test=capture_phase`` places each capture command's header in
the middle of a cycle of the strobe phase it still needs, reads the cycle in which the header was taken, and tries that
phase again on a later command if the header landed elsewhere. The ``clk`` generator times every edge from time zero,
so a period with an odd number of picoseconds (645 ps) keeps its mean at the 1 ps precision of the simulation.

Up to release 1.3 the plan assumed a fixed ratio of the two periods, and it stalled at some core periods. The ``clk``
generator added each half period rounded to 1 ps, so a run at 645 ps ran at 646 ps, and a header planned from
``period_ns`` fell one cycle further behind every 645 cycles. The overrange runs plan their headers tens of thousands
of cycles into a run, where that came to more than 25 ns, so ``place_header`` stopped with ``testbench: ring header
placed ... late`` and the meeting sweeps lost their calibration. ``test=capture_phase`` waited for a ring edge whose
predicted cycle had the wanted phase, and its prediction named the next cycle whenever the ring edge fell while ``clk``
was low. At 650, 670 and 720 ps the ring edges that matched the phase it wanted all fell there, so it commanded the
same wrong phase 20 times and stopped with ``testbench: not every phase of the strobe was commanded``. The runs and the
sweep across core periods that show the change are in ``runs/r29_bench_ring_plan.rst``.

Planted faults
--------------

Each serious case of :doc:`design_review` that a change to the RTL can express is planted back into a copy of the design
by a patch in ``tests/faults/``. The sign-off command's ``faults`` check applies each patch, runs the testbench, and fails
unless a run that passes on the clean design fails on the patched one. All 18 faults are caught.

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - What it breaks
     - Runs that fail
   * - ``dr01_parity_free_running``
     - DR-1
     - The parity of ``k`` toggles every cycle and is never forced to 0 at a delayed strobe
     - All eight, on the output sign from the first outputs on
   * - ``dr01_realigned_not_set``
     - DR-1
     - A forced parity change leaves ``STATUS.REALIGNED`` clear
     - ``test=parity``, ``test=resources``
   * - ``dr02_switch_all_taps_at_once``
     - DR-2
     - Every tap takes the new set in the same cycle, so outputs near a switch mix both sets
     - ``test=switch`` (no single sample boundary explains the outputs) and five other runs that switch sets
   * - ``dr03_sixteen_cycle_update``
     - DR-3
     - A fixed update interval of 16 cycles
     - Every run that trains, on the engine's schedule assertion. With assertions off, ``test=workload`` fails on
       ``update_cycles`` 16 and ``train_cycles`` 2084
   * - ``dr05_capture_without_strobe``
     - DR-5
     - A capture starts the cycle after the command, not after the next delayed strobe
     - ``test=capture_phase`` (record words match no start) and every other run that captures
   * - ``dr06_accept_held_request``
     - DR-6
     - After a core reset the core accepts a request without first seeing it low
     - ``test=core_reset`` (a write answered RESET was performed)
   * - ``dr06_node_waits_through_reset``
     - DR-6
     - The ring node keeps its open request through a core reset
     - ``test=core_reset`` (no response where RESET is expected)
   * - ``dr07_error_saturated``
     - DR-7
     - The logged error is saturated to 24 bits
     - ``test=corner`` (logged error of the full-scale record)
   * - ``dr11_zero_power_step``
     - DR-11
     - A zero regressor power gives a nonzero step
     - ``test=corner`` (zero record log) and ``test=workload``
   * - ``dr13_plain_q_regressor``
     - DR-13
     - Plain ``Q`` pairs with the imaginary part in prediction and update
     - ``test=workload``, ``test=parity`` and four more (log and trained set)
   * - ``dr14_accept_during_indication``
     - DR-14
     - The core arms for a request while its reset indication is raised
     - ``test=core_reset`` (a write answered RESET was performed)
   * - ``dr14_indication_follows_reset``
     - DR-14
     - The reset indication falls with the reset instead of waiting for the node
     - ``test=core_reset`` (writes around 4 ns resets get no response)
   * - ``dr16_always_load_start_set``
     - DR-16
     - Every run starts from the stored set, whatever ``TRAIN_CONFIG.LOAD`` says
     - ``test=workload``, ``test=parity``, ``test=corner``, ``test=ring_reset``, ``test=resources``
   * - ``dr16_retained_taps_without_reset``
     - DR-16
     - The retained taps have no reset value
     - The same five runs
   * - ``dr17_equalizer_keeps_invalid_sample``
     - DR-17
     - An invalid sample enters the equalizer unchanged instead of as zero
     - All eight
   * - ``dr17_capture_keeps_invalid_sample``
     - DR-17
     - An invalid sample enters the snapshot word unchanged instead of as zero
     - ``test=workload``, ``test=parity``, ``test=corner`` (logged error)
   * - ``dr17_out_valid_one_subband``
     - DR-17
     - ``out_valid`` follows ``sb0_valid`` alone
     - All eight
   * - ``dr17_invalid_window_step``
     - DR-17
     - An update whose window holds an invalid word keeps its step
     - ``test=workload``, ``test=parity``, ``test=corner``, ``test=ring_reset``, ``test=resources``

The step is formed as ``r1 r 2**10`` plus the sum of ``(-r1 u) w``, so the error exists only in the unit that logs it,
and the DR-7 fault clips the logged error alone. DR-4, DR-8, DR-9 and DR-10 concern size and floorplan, and DR-12 the
measurement method and constraints. DR-15 is an interface rule that every run keeps. None of these has RTL to plant. Two
of the reset faults first log their real errors and then end on the testbench's watchdog, so the last failing line names
the watchdog.

Overrange flags of release 1.1
------------------------------

Release 1.1 changes the model, the cases and the testbench with the RTL, in the same patch (``eco/overrange.patch``),
which make applies to a copy of the checkout in ``build/overrange/src``. The runs below are those of the patched copy.

The model marks, for each index ``k``, an equalizer output of sample ``k`` at full scale with its own subband valid bit
high, one of the six interpolator outputs of output ``k`` at full scale whatever the valid bits, and output ``k`` leaving
with ``out_valid`` high and a phase at full scale. For training it marks each update whose write-back holds a tap part at
full scale, so the pass that loads the start taps does not count. ``model/check_model.py`` checks these flags against
hand-worked outputs at 8190, 8191, -8191 and -8192, exact and clipped, and against unsaturated results of clipping
traffic, and with ``--corrupt`` it flips one expected flag and fails.

``tests/gen_cases.py`` writes the events of every equalizer table at both parities, and the expected ``TAP_CLIPPED`` of
each training case. Five new stimuli carry scenes, short groups of samples between quiet stretches, each built to put one
chosen result at or just below full scale. Of the 1.0 case files only ``train_corner_full.hex`` and
``train_corner_tiny.hex`` changed, because their runs write taps at full scale.

The testbench computes every event edge from the model's tables and the specification (``EQ_CLIPPED`` at ``k + 8``,
``INTERP_CLIPPED`` at ``k + 16``, ``OUT_CLIPPED`` at ``k + 19``) and holds every read of ``STATUS``, in every run, to two
bounds. A flag must read 1 after an event that no clear can have followed, and may read 1 only after an event that no
clear can have followed. ``TAP_CLIPPED`` is compared with the model after each training case.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - Every 1.0 run
     - ``STATUS`` checked against the flag model on every read, the flags read and cleared after each set switch, and
       ``TAP_CLIPPED`` compared after each training case
   * - ``test=overrange``
     - Each scene between a clear and a read: the equalizer results of both polarities, exact and clipped; results at
       8190 and -8191 that set nothing; a full-scale output of an invalid sample, which leaves ``EQ_CLIPPED`` clear and
       sets ``INTERP_CLIPPED``; each subband's own valid bit; each of the twelve interpolator outputs alone; each output
       phase, exact and clipped, and a full-scale phase with ``out_valid`` low. Six training runs move single tap parts to
       524286 and -524287 (no flag), to 524287 and -524288, past both ends, and a stored -2048 away in update 0. With all
       four flags set, 2,500 quiet cycles and writes of 0 and of every other bit leave them set, and a write of 1 clears
       its own flag alone
   * - ``test=overrange_reset``
     - The four flags kept through a ring reset with a clearing write sent during it, and through a ring reset cutting a
       read, each followed by a read in the first ring cycle after it. Core resets of 40, 20 and 8 cycles that begin while
       interpolator outputs at full scale are being formed. No flag may read set after the 40-cycle reset, and neither
       ``EQ_CLIPPED`` nor ``OUT_CLIPPED`` after the 20-cycle one
   * - ``test=overrange_meeting``
     - Each flag meets its clearing write on the edge of its event, against a 1.0 sticky bit that is set on the same edge

The meeting test compares each flag with a 1.0 sticky bit that the specification sets on the same edge, and clears both
with one write. ``REALIGNED`` is the reference for the three data-path flags, with ``REF_DELAY`` at 13 and one strobe
placed to realign the parity on the edge of the scene's last event. ``TRAIN_DONE`` is the reference for ``TAP_CLIPPED``,
on runs that hold every tap part at -524288, so the last write-back of update 127 is at full scale. Because ``ring_clk``
is asynchronous, the testbench may stretch one of its periods to place the write's header at any time. It finds by
bisection, to an eighth of a ``clk`` period, the header time from which the write leaves the reference bit set, and then
sweeps the header over nine points a quarter of a ``clk`` period apart around it. Every point must read both bits alike,
and each sweep must see both outcomes.

All eleven runs take 18.7 s together in Verilator, against 13 s for the eight runs of 1.0, and the workload still prints
14, 13 and 1,697. On the patched RTL, coverage is 99.0% of lines and 97.5% of branches, and the default mutant draw
caught 28 of 30 and 17 of 20, with the five 1.0 survivors above. Two further draws (``--seed 2`` and ``--seed 3``) caught
26 of 30 with 19 of 20, and 29 of 30 with 16 of 20. Four of their mutants fell in ``overrange.sv``, and all were caught.
``scripts/bench_range.py``, run inside the copy, passes at ``TAPS`` = 3 and 8.

Weaknesses of these tests:

- The meeting test holds each flag to its reference bit. A design in which both the flag and the 1.0 bit lose to a clear
  on the same edge passes, because the ports cannot tell it from a longer write latency.
- Events inside the window of a ring access are accepted either way outside the meeting test.
- ``TAP_CLIPPED`` is checked once per training case, so a flag set by the wrong update of a clipping run passes.
- Each tap part reaches full scale alone once, at one tap index each, so a fault of one tap group and one part together
  can pass.
- After a core reset shorter than 24 cycles ``INTERP_CLIPPED`` is accepted either way up to 25 edges after the reset
  began, and after one shorter than 16 the other data-path flags too, until 16 valid samples have passed.
- The first read after each core reset of ``test=overrange_reset`` is answered RESET, which the interface allows, so
  the check for stale results rests on the read 40 cycles later.

Five planted faults of the flags are listed in ``signoff/coypu_rcb_overrange.toml``, each patched into the copy:
``EQ_CLIPPED`` never set, ``EQ_CLIPPED`` set from an invalid sample, ``INTERP_CLIPPED`` losing to a clear on the edge of
its event, ``OUT_CLIPPED`` deaf to its clear, and ``TAP_CLIPPED`` set by the pass ahead of the first update. The 18
faults of release 1.0 are planted into the same copy there too.

Own checks of the layout
------------------------

These scripts cover what the sign-off command does not measure. Each was run once on a planted bad input and failed.

.. list-table::
   :header-rows: 1

   * - Command
     - What it holds
     - Bad input that failed it
   * - ``make check-floorplan``
     - Utilization of the free rows at 62 +- 2%, the keep-out empty of cells and of wires below M5, pin sides and
       layers, the macro row and its orientations, supply pins on M9, no signal on M8 or M9, SLVT share, ``scan_en``
       reach, chain count and lengths
     - a buffer moved into the keep-out, a bank turned to R0, a truncated DEF
   * - ``make check-flow``
     - No macro, placement or supply fault, no unrouted net, no router violation, and no negative slack in either mode
       at the slow and fast corners on the flow's parasitics, unless ``tb/pending`` lists it
     - a log cut before its end, a planted router violation
   * - ``make check-scan``
     - Traces the eight chains through the routed netlist and shifts a pattern through each in simulation, with both
       clocks in phase at 10 ns
     - one chain link cut
   * - ``make check-cells``
     - SLVT on at most 32% of the standard cells, and at most 24 loads on any register output after placement
     - SLVT cells and loads added to a copy of the DEF, a truncated DEF

The flow clones registers after the first placement (``flow/clone.tcl``), so that no register output drives more than 24
loads with its scan input, and ``make check-cells`` measures the loads again on each routed layout. The stage's report,
``3_clone.rpt`` in the flow's reports, lists every clone with its loads and slack before and after. Clones are scan flops
in the chains. The equivalence check merges each clone into its original after checking that it has the same master and
reads the same nets, except the scan input, and then proves the merged netlist equal to the RTL. The sign-off RTL check
starts each clone in its own random state, so the cloned registers are listed for it in ``signoff/coypu_rcb.clones.toml``,
which ``make clone-list`` writes from the report and ``make check-flow`` compares with the layout. The cloning stage was
seen to fail on a load limit of 2, which it cannot meet, and on a clone left with its clock unconnected.

Release 1.2 layout
------------------

Release 1.2 lays out the patched copy of release 1.1 afresh, so its RTL, testbench, cases and planted faults are those of
1.1, and ``make lowpower-function`` runs the copy's model and case checks, its reset runs in four states, and the sign-off
of its RTL and testbench with coverage and mutants under ``signoff/coypu_rcb_lowpower.toml``. The layout gets the own
checks of the table above through ``make lowpower-checks``: the early sign-off on the placed DEF, the floorplan check of
the placed and the routed DEF against ``flow/lowpower.mk``, the flow results in both modes, the scan shift through the
routed netlist, the threshold mix and register loads, the list of cloned registers against the layout
(``signoff/coypu_rcb_lowpower.clones.toml``), and the equivalence of the synthesized and routed netlists with the patched
RTL.

The clock gates that release 1.2 adds on registers' own data (``flow/lowpower/gating.tcl``, runs r20 and r21) change no
function when their enable, "some bit's D differs from its state", is right. Three runs read them: the equivalence
checker proves the synthesized and routed netlists equal to the patched RTL with each gate read as an enable (``make
lowpower-equiv``); the testbench of the sign-off command runs on the final netlist with the gates in it; and the scan
simulation shifts every chain through the gated flops, whose gates open on ``scan_en``. ``flow/lowpower/gating.tcl``
stops the flow when a listed flop is missing, has no D or QN net, or hangs on another clock net than its group.
``scripts/gating_list.py``, which chose the groups, stopped with an error on a survey line of four fields in place of
six.

Three more scripts serve the power and clock work of the release. Each failed once on a planted bad input.

.. list-table::
   :header-rows: 1

   * - Command
     - What it gives
     - Bad input that failed it
   * - ``make overrange-power``, ``make lowpower-power``
     - Power of a routed layout by group and kind from the flow's power report, with the typical parasitics and workload
       activity of a sign-off run, set beside that run's figures. It stops when a pin has no activity
     - a per-instance table cut short, a table with its header alone, an activity file cut to 200,000 lines
   * - ``make overrange-clock-spread``, ``make lowpower-clock-spread``
     - Clock arrival at SS over the flops of each equalizer tap, of each multiplier of a tap and of the port registers,
       with the leaf buffers and gates they hang on
     - a missing and an empty report, a report without its last line, a group line that does not parse
   * - ``flow/lowpower/power.tcl`` (the flow's recovery stage)
     - Stops the flow when the threshold changes leave setup or hold under their margins, add a slew or capacitance
       fault, or take the wires off a net
     - a recovery that also changed drive strengths before routing, which left setup at -2.6 ps

Release 1.3 layout
------------------

Release 1.3 lays out the same patched copy at 645 ps, so its RTL, testbench, cases and planted faults are again those
of 1.1. ``make fast-function`` runs the copy's model and case checks, its reset runs in four states, and the sign-off
of its RTL and testbench with coverage and mutants under ``signoff/coypu_rcb_fast.toml``, whose design description
(``build/fast/design.json``, written by ``scripts/design_clock.py``) gives the core clock at 645 ps. ``make
fast-checks`` runs the own checks of the table above on the 1.3 layout, with the floorplan reported against the kept
outline of 1.2, the flow results timed with the constraints at 645 ps, and the equivalence of the synthesized and
routed netlists with the patched RTL. The 19 data clock gate groups that 1.3 keeps are read as in 1.2.

The recovery stage of 1.3 moves capture flops and clock leaves by threshold (``flow/lowpower/power.tcl`` and
``flow/lowpower/skew.tcl``). Each change is timed at SS for setup and at FF for hold before it is kept, and the stage
still stops the flow when its end result lies under the margins. Three scripts are new in this release. Each failed
once on a planted bad input.

.. list-table::
   :header-rows: 1

   * - Command
     - What it gives
     - Bad input that failed it
   * - ``make fast-budget`` (``scripts/setup_budget.py``)
     - The endpoints of a routed layout under the 10 ps bar at 645 ps, by unit and path class, with the clock, cell and
       wire parts of the worst paths
     - a report whose last path stops before its slack
   * - ``make fast-gating-keep`` (``scripts/gating_keep.py``)
     - The data gate groups of 1.2 whose gate and flops keep the bar in a budget report
     - an empty report
   * - ``scripts/design_clock.py``
     - The design description of the patched copy with the core clock at 645 ps
     - a clock port that the description does not have

Macro clock gates
-----------------

Release 1.4 clocks each SRAM macro through its own clock gate (see "Macro clock gates" in the specification).
``scripts/macro_gate_bench.py`` checks the three gated wrappers of the patched copy in ``build/sram_gating/src`` against
the ungated wrappers of release 1.3 in ``rtl/``, whose modules it renames in a copy under ``build/macro_gate/``. The bench
top, ``scripts/macro_gate_bench.sv``, drives all six wrappers from one request bus, so each gated wrapper and its
reference see the same ``enable``, ``write_enable``, address, data and ``scan_en`` on every edge. The kit's clock gate cell
is replaced by a behavioural model in the same file, whose latch follows ``ENA`` or ``SE`` while ``CLK`` is low and holds
while it is high.

The bench holds every cycle of a case to three checks, and every stored word to a fourth:

- ``read_data`` of the gated wrapper equals that of the reference, until a case shifts.
- ``read_data`` equals the word that a model of the specification expects, wherever that word is known.
- The gated macro's clock pin sees exactly one rising edge in each cycle whose edge has ``enable`` high and ``scan_en``
  low, and none in any other.
- At the end of a case, and after the shift, each written word in the gated macro equals the model's, and so does each
  word in the reference as long as it has not been shifted.

The wrappers have no reset. A core reset reaches them as ``enable`` held low, so the bench models it that way and keeps
the other request bits random while ``enable`` is low. Each case is a separate run of the same build, and it fails on any
error line, on a missing result line for one of the three wrappers, and on a wrapper for which it checked nothing.

.. list-table:: Cases of the macro clock gate bench
   :header-rows: 1

   * - Case
     - Requests
   * - ``first_read_after_reset``
     - ``enable`` low from power-up, then a read on the first edge. Words written, ``enable`` held low for 1 to 40
       cycles, and reads of those words and a write and read on the first edges after it
   * - ``write_read_neighbours``
     - Write then read and read then write on consecutive edges, of the same word, the neighbouring word and another one
   * - ``firmware_training_neighbours``
     - 8,000 random requests with 0 to 3 idle cycles between them, at addresses that often repeat
   * - ``read_register_gate``
     - Reads in a row, read then write then read, and reads separated by idle cycles or writes, so that ``read_data``
       must hold between reads
   * - ``scan_shift_return``
     - Every word written, then 600 shift cycles with random request bits, a read of every word, 40 capture cycles
       between stretches of shift, and a second read of every word. Each capture must clock the gated macro once
   * - ``core_reset_mid_traffic``
     - 80 stretches of random traffic, each cut by ``enable`` held low for 1, 2, 3 or up to 43 cycles and followed by an
       access on the first edge after it

Run it with ``python3 scripts/macro_gate_bench.py``. It builds the bench in Verilator with two jobs and runs the cases
two at a time, and ``--simulator icarus`` runs the same cases in Icarus Verilog. Verilator starts every register and
memory at zero and Icarus at unknown, and the bench compares four-state values, so both sides must agree either way.
The script fails when the simulator is missing, when the patched copy is missing or has no macro clock gate, and when a
reference wrapper already has one.

With ``--seed 1``, the default, all six cases pass on the three wrappers in both simulators (r34, and in CI by ``make
sram-gating-gate-bench``), in about 9 s with
Verilator. The reference, which is clocked in shift, lost 114 of 256 words in ``sram_256x64``, 89 of 128 in
``sram_128x64`` and 114 of 256 in ``sram_256x32`` over the 600 shift cycles. The bench reports this and does not fail on
it. Seeds 2 to 6 also passed once in Verilator.

``--bad-gate NAME`` plants a fault in copies of the three gated wrappers. The script then passes only when some case
fails.

.. list-table:: Planted faults of the macro clock gates
   :header-rows: 1

   * - Fault
     - Change
     - Cases that fail
   * - ``delayed_enable``
     - The gate's enable passes through a register, so the macro is clocked one cycle late
     - All six, on macro edges, ``read_data`` and stored words
   * - ``scan_open``
     - The gate's test enable is tied to ``scan_en``, as on the read register's gate
     - ``scan_shift_return``, on macro edges in shift and lost words

Two further faults were tried by hand and each failed all six cases: the ungated wrappers built in place of the gated
ones (extra macro edges, and lost words in shift), and a clock gate model whose latch is also transparent while ``CLK``
is high (edges in the wrong cycles and wrong read data).

Weaknesses of this bench:

- The clock gate cell is a zero-delay model, so the bench shows the wrapper's logic and not the cell's timing. The gate's
  timing is left to the layout's timing checks.
- It runs the wrappers alone. The order in which the snapshot, the tap store and the log clear their request enables in
  a core reset is not simulated here, and rests on the top-level testbench and the units' RTL.
- The shift stimulus is random and not the order of the real chains.

Reset indication of release 1.5
-------------------------------

Release 1.5 changes the core's reset indication and adds one run to the testbench, in one patch
(``eco/handshake.patch``, applied after the patches of 1.1 and 1.4 to a copy in ``build/handshake/src``).
``test=reset_pair`` applies 366 pairs of core resets. The first lasts eight ``clk`` edges and starts on a varied ``clk``
edge after a ``ring_clk`` falling edge. The second lasts three edges and starts 0 to 60 ``clk`` cycles after the first
ends, at every cycle. The header of a write of ``MU_SHIFT`` reaches the node at the ``k``-th ``ring_clk`` rising edge
after the first falling edge that follows the first reset, for ``k`` from 0 to 5, so each start of the second reset
meets six timings of the write. After each pair ``MU_SHIFT`` is read back, and the run fails on:

- a write that gets no response, or a status other than OK and RESET;
- a write answered RESET whose header came eight ``ring_clk`` cycles or more after the core left the reset that the
  answer follows;
- a write answered RESET after which ``MU_SHIFT`` is not 0;
- a write answered OK after which ``MU_SHIFT`` holds the written value although the node took its header before the
  second reset ended, since the request was then open across that reset;
- a write answered OK after which ``MU_SHIFT`` reads 0 although the node took its header after the second reset began.

On the patched RTL the run passes at 645 and 678 ps with the ``ring_clk`` offsets of 0.25, 2 and 6.131 ns, together
with ``test=core_reset`` (``make handshake-reset-pair``, r36). Of the 366 writes 239 to 249 are answered RESET, none of
them later than 36.8 ns after the core left its last reset. The same testbench on the RTL of release 1.4 fails at both
periods (``make handshake-reset-pair-1.4``, r36), with writes answered RESET that were performed and writes open across
the second reset performed after it and answered OK. The two DR-14 faults are planted again on the new code
(``tests/faults/handshake/``), and the fault of release 1.4 is planted as ``dr27_indication_on_old_acknowledge``, which
only ``test=reset_pair`` catches.

The bound of eight ``ring_clk`` cycles in the specification still holds. A core reset that meets an old acknowledge
raises its indication at most three ``ring_clk`` cycles and three ``clk`` cycles after its start, once the node has seen
the earlier indication fall. The node then needs at most three more ``ring_clk`` cycles to acknowledge it, and a
request whose header it takes after the core has lowered the indication is performed. A header answered RESET therefore
comes less than six ``ring_clk`` cycles and six ``clk`` cycles after the core leaves its last reset, 64 ns at 645 ps.

Sign-off
--------

The sign-off command runs the testbench on the RTL, coverage and mutants in CI, and on the synthesized and final netlists in
a full run. Coverage and mutant figures are in the run table.
In the whole run of r10 (see ``runs/r10_signoff_taps7.rst``) the testbench passed on the RTL and on both netlists,
coverage reached 99.0% of lines and 97.5% of branches, and the mutant runs caught 28 of 30 over all modules and 17 of 20 in
control logic.
In the release run of 1.1 (``runs/r15_release_1_1.rst``), from a clean checkout, the sign-off of 1.0 and that of the
patched copy each passed the testbench on the RTL and both netlists, coverage (99.0% and 97.5% on both) and mutants (28 of
30 and 18 of 20 on both), and caught every planted fault (18 of 18 and 23 of 23).

In the whole run of release 1.2 (``runs/r19_lowpower_signoff.rst``) the testbench passed on the RTL and both netlists,
with the same coverage (99.0% and 97.5%) and mutant figures (28 of 30 and 18 of 20) as 1.1, and every planted fault (23 of
23) was caught. The run was repeated after the list of cloned registers was corrected for the RTL check, and ended
SIGNOFF OPEN with only the power goal open. The whole run of the layout with data clock gates
(``runs/r21_lowpower_signoff.rst``) ended SIGNOFF PASS: the testbench passed on the RTL and both netlists with the same
coverage and mutant figures, every planted fault was caught, and the power goal was met at 97.2 mW. The release run
of all three releases from a clean checkout (``runs/r22_release_1_2.rst``) gave SIGNOFF PASS with ``--release`` on
1.0, 1.1 and 1.2, each routed DEF bit for bit its released one.

In the whole runs of release 1.3 at 645 ps (``runs/r26_fast_signoff.rst``, ``runs/r27_fast_signoff_record.rst``)
every check of the layout passed, and eight of the eleven bench runs passed on the RTL and both netlists. The three
runs that the old plan of ring traffic stalled failed, so coverage and mutants could not run and one of the 23 planted
faults went uncaught, and the verdict was SIGNOFF OPEN. With the testbench of release 1.3.1 the whole run of the same
layout (``runs/r30_fast_signoff_1_3_1.rst``) passed: all eleven runs on the RTL and both netlists, coverage of 99.0%
and 97.5%, 28 of 30 and 18 of 20 mutants, and every planted fault caught.

What is not run
---------------

- The testbench runs at ``TAPS`` = 3 and 8 on the RTL only, with three of its eight runs, and no layout is built at those
  sizes.
- No testbench run uses SDF delays. The netlist runs of the sign-off command take the cells' functional models.
- Power and IR drop use the SRAMs' typical-only views and the stated macro powers, so both are estimates, and the
  activity comes from a run without cell delays, which leaves out glitch power.
- The sign-off DRC deck ran on a sample of 59 of the die's 294 windows, and ASAP7 has no LVS deck: the layout check traced
  metal and vias to the cells' pins and extracted no devices.
- The timing views of 1.0 hold the func mode only, and shift mode is timed in its sign-off alone. Releases 1.1 to 1.3
  have views of both modes.
- CI runs release 1.5 only, with the 1.4 layout that its ECO starts from. The rebuilds of releases 1.0 to 1.3, their
  own checks and the testbench runs across the ``TAPS`` range on the 1.0 sources run in ``make signoff``.
- The sweep of the ring-timed runs across core periods (``make fast-bench-periods``) runs on the RTL with one seed,
  and neither CI nor ``make signoff`` repeats it.
- ``make overrange-bench-range`` runs the same three runs as for 1.0 at ``TAPS`` = 3 and 8. All eleven runs of the
  patched testbench passed once at both sizes (``scripts/bench_range.py --tests`` with every run, 22 of 22), but CI does
  not repeat that.
