r26 Release 1.3: whole sign-off at 645 ps
=========================================

``make fast-gds`` built the layout of attempt 3 (r25) at 8 threads: the netlist of 1.2, an SLVT clock tree, hold
repaired to 20 ps, and the recovery stage with capture flops and clock leaves. The routed DEF has md5
949d8468aefa82f6faefcc55a4c3d25e, now ``eco/release_1.3.md5``, which ``make fast-check-def`` holds every rebuild to.
``make fast-clone-list fast-views fast-views-update fast-pictures`` and ``make fast-checks`` ran before ``signoff run
signoff/coypu_rcb_fast.toml -j 8``, which ended after 27 minutes:

.. code-block:: text

   SIGNOFF FAIL coypu_rcb_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, faults, record;
   not applicable: antenna, levels

Every check of the layout passed: slack in both modes at SS, TT and FF, electrical, clocks, frozen against the routed
1.2 layout, grid, IR drop, DRC, LVS, routing, equivalence, crossings, and the goals with 108.95 mW against 110.3 mW. The
record check had no row for ``coypu_rcb_fast`` in ``runs/signoff.csv`` yet; r27 writes it.

Own checks on the same layout::

   SIGNOFF PARTIAL coypu_rcb_fast (not signed off): 5 passed; ...     (early sign-off on the placed DEF)
   check_floorplan: all checks pass      (placed, utilization 63.2% reported against the kept outline, not judged)
   check_flow: 14 passed, 0 failed       (flow setup +15.0 ps func SS, hold +10.4 ps func FF)
   SCAN PASS: 8 chains of 1673 to 1674 flops shift the pattern in simulation
   CELLS PASS: SLVT 17.6% of 86289 cells, register fanout at most 24
   equiv: EQUIVALENT (synthesized netlist), EQUIVALENT (routed netlist, 318 clones merged)
   fast-check-def: build/fast/final.def against eco/release_1.3.md5: OK

The first early sign-off failed on the shift constraints, whose reset bound of 678 ps exceeds the locked longest
``set_max_delay`` of 0.645 ns (``fail limits/shift: set_max_delay: 0.678 (at most 0.645)``). Release 1.3 has its own
shift constraints with that bound at 645 ps, and nothing else changed (``constraints/coypu_rcb_fast_shift.sdc``).

Slack
-----

.. list-table:: Sign-off, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +15.9
     - +134.1
     - +169.8
     - +31.0
     - +24.8
     - +16.0
   * - shift
     - +551.6
     - +584.2
     - +598.9
     - +31.0
     - +24.8
     - +16.0

The worst func setup path at SS runs in the update engine, from ``u_engine.u_gain.gain[17]`` to
``u_engine.u_step.weight_partial[25]`` (562 ps of data, 11 cells, mostly full adders), and the worst hold path at FF
from ``u_registers.select_start`` to ``u_tap_store.loader_read``. The flow's timing read the func setup 0.9 ps lower than
sign-off and hold at FF 5.6 ps lower, so the margins of 15 ps in the recovery and 20 ps in the hold repair left more
than the hand-off's 10 and 8 ps.

Clocks: skew 40.3 ps, port registers within 4.7 ps of the mean arrival at SS (limit 32.3 ps), clock slew 38.1 ps at TT.
Mean arrival of ``clk`` at the registers 248.7 ps at SS and 154.4 ps at FF in sign-off, against 289.5 ps at SS for 1.2.
IR drop 1.69% on VDD and 1.90% on VSS (estimates).

The testbench at 645 ps
-----------------------

Three of the eleven bench runs fail on the RTL, and on the synthesized and the final netlist from every start, with the
same error counts:

.. code-block:: text

   fail run/test=capture_phase,cases=cases: BENCH FAIL: 1 errors
   fail run/test=overrange_reset,cases=cases: BENCH FAIL: 6 errors
   fail run/test=overrange_meeting,cases=cases: BENCH FAIL: 24 errors

The errors are the testbench's own: ``testbench: not every phase of the strobe was commanded`` in capture_phase,
``testbench: ring header placed 5.892 ns late`` and the reads that depend on those headers in overrange_reset, and in
overrange_meeting 20 late headers, a calibration probe whose write, placed at the meeting edge, still left REALIGNED
set, and three meeting sweeps that then saw only one outcome (every probe in them read the flag and REALIGNED alike).
The testbench (locked) places ring headers by stretching one 10 ns ring period, and needs at least 15 ns of lead; the
capture test steps its command through the 16 phases of the strobe by ring periods. At 645 ps a ring period is 15.50
core cycles, so the ring edges take nearly the same two phases against the core clock and these schemes stall. The
binary of this run gave, run by hand at other periods:

.. list-table:: The three runs at other core periods (RTL, seed 1)
   :header-rows: 1

   * - Period (ps)
     - capture_phase
     - overrange_reset
     - overrange_meeting
   * - 640, 644, 646, 660, 678, 690
     - pass
     - pass
     - pass
   * - 643, 645, 645.2, 647
     - fail (1 to 3 errors)
     - fail (5 or 6)
     - fail (23 or 24)
   * - 650, 670, 720
     - fail (3 to 15, all "not every phase")
     - pass
     - pass

The RTL is that of 1.1, which the equivalence checker proves for both netlists, and the other eight runs pass with
the latency of 14 cycles, an update every 13 cycles and a record trained in 1,697 cycles. Coverage and mutants cannot
run while a bench run fails, and the planted fault ``interp_clipped_clear_wins`` is caught only by overrange_meeting.
Since ``tb/`` and the patch that carries the 1.1 testbench are locked, these five items stand in ``tb/pending``.

What followed
-------------

``tb/pending`` lists bench, coverage, mutants, gatesim and faults of ``coypu_rcb_fast``, and r27 repeats the run with
``--record``.
