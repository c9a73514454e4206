r14 Whole sign-off of release 1.1
=================================

The ECO'd layout of r13, with the patched testbench and model of ``eco/overrange.patch`` (eleven runs) and five planted
faults of the flags beside the 18 of 1.0, went through the whole ``signoff run signoff/coypu_rcb_overrange.toml -j 12
--record`` on the working build. Every check passed::

   PASS  frozen       11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       23 of 23 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=14 bench_update_cycles=13 bench_train_cycles=1697 synth_cells=74170
     die_area_um2=27959 cell_area_um2=12821 power_mw=104.94 setup_slack_ns=0.011954 hold_slack_ns=0.01222
   SIGNOFF PASS coypu_rcb_overrange: 31 passed; not applicable: antenna, levels, record

The frozen check compared the layout with the routed DEF of release 1.0 and found no change of pins, pin order, outline,
placement, ports, clock tree or the wiring on V7 to M9, beyond the 21 new sinks of the clock tree that
``frozen.except`` allows. Its figures gave 496 cells added, none removed, resized or moved, and 968 nets rerouted, inside
the goals of 560 and 1,100 (see r13 for how they were derived).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (1.0)
     - r14 (1.1)
   * - Setup slack, func SS
     - +12.0 ps
     - +12.0 ps
   * - Hold slack, worst at FF, both modes
     - +12.0 ps
     - +12.2 ps
   * - Setup slack, shift SS
     - +533.6 ps
     - +533.6 ps
   * - Static drop, VDD and VSS (estimate)
     - 1.63%, 1.83%
     - 1.63%, 1.83%
   * - Power on the workload (estimate)
     - 104.7 mW
     - 104.9 mW
   * - Coverage, lines and branches
     - 99.0%, 97.5%
     - 99.0%, 97.5%
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Planted faults caught
     - 18 of 18
     - 23 of 23
   * - Standard cells, synthesized and placed
     - 73,311 and 82,945
     - 74,170 and 83,441

The testbench passed on the RTL and, from three random starts and from all ones, on the resynthesized and the ECO'd
netlists. The five new faults fail the bench in these runs: ``EQ_CLIPPED`` never set, ``EQ_CLIPPED`` set from an invalid
sample, ``INTERP_CLIPPED`` losing to a clear on its event's edge and ``OUT_CLIPPED`` deaf to its clear in
``test=overrange_meeting``, and ``TAP_CLIPPED`` set by the pass ahead of the first update in ``test=overrange``. The
mutant survivors are all among the five listed for 1.0 in ``doc/verification.rst``: ``ring_node.sv`` line 93 and
``update_log.sv`` line 21 in the draw over all modules, ``update_step.sv`` line 315 and ``update_error.sv`` line 134 in
control logic, where ``update_regressor.sv`` line 57 was set aside this time. The worst paths of each mode and corner are those of r13, since the layout is the same. The run took about 58
minutes at 12 jobs, while other work shared the machine.

A clean clone of commit 57e4b7f then ran ``.ci/run`` with an empty home folder, which builds release 1.0 and the ECO from
nothing. It passed in 44 minutes on the shared machine, and its DEFs equalled the working build's bit for bit::

   73ebe0a286b2187c708e160143c096d1  build/coypu_rcb/final.def     (release 1.0, as r10)
   5153c26651084626e95fe3ef4a9c2dc9  build/overrange/final.def     (release 1.1, as r13 and this run)

``make overrange-check-def`` holds later rebuilds of 1.1 to that md5 (``eco/release_1.1.md5``), and was seen to fail on a
wrong value.
