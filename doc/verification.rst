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

Known weaknesses
----------------

The mutants below survive the testbench, because no port shows them under the traffic that
:doc:`interface` allows.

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
   * - ``reciprocal.sv`` line 219, ``valid_out`` stuck at 1
     - The gain then comes from the reciprocal one cycle after its valid. The regressor power holds its value in that
       cycle, because the slot after the last tap group adds zero at ``TAPS`` = 6, so the gain is the same. It would
       show at ``TAPS`` = 8, where the slot counter wraps to tap group 0, and the bench does not override parameters
   * - ``update_step.sv`` line 313, ``weight_valid`` set in reset
     - One stray valid runs down the step pipeline after a reset and can reload the held step when a reset of under
       six cycles cuts an update. Every update loads its own step before its deltas and its log word, and training
       needs a new capture after a core reset, so the stray step never reaches a tap, the log or a port
   * - ``update_error.sv`` line 134, ``partial_valid`` stuck at 1
     - The held error then also loads when the last-group flag of an update cut by a short reset leaves the pipeline.
       The next update overwrites it before it is logged
   * - ``update_regressor.sv``, the tap-0 register loads on every transfer cycle
     - It loads the same word on the five extra cycles, so only power changes. One mutant run set it aside as such, and a
       later one, on a loaded machine, left its proof undecided, which counts as a survivor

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
       at the slow and fast corners on the flow's parasitics, unless ``signoff/pending`` lists it
     - a log cut before its end, a planted router violation
   * - ``make check-scan``
     - Traces the eight chains through the routed netlist and shifts a pattern through each in simulation, with both
       clocks in phase at 10 ns
     - one chain link cut
   * - ``make check-cells``
     - SLVT on at most 32% of the standard cells, and at most 24 loads on any register output after placement
     - SLVT cells and loads added to a copy of the DEF, a truncated DEF

No register is cloned in the flow. The broadcast registers of the RTL keep every register output at or below 24 loads, and
``make check-cells`` measures it on each routed layout.

Sign-off
--------

The sign-off command runs the testbench on the RTL, coverage and mutants in CI, and on the synthesized and final netlists in
a full run. Coverage and mutant figures are in the run table.
