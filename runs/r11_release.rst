r11 Release 1.0
===============

A clean checkout of commit 2f539e1, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``: synthesis
and the flow to GDS, the own checks (floorplan, flow results with the clone list, scan shift, cell mix and fanout,
four-state run, equivalence of the synthesized and routed netlists), the hand-off views, and then ``signoff run
--release``. The routed DEF was bit-identical to that of r10, and the rebuilt views equal the committed ones. The run
ended::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 700 s
   PASS  faults       18 of 18 items passed, 572 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_latency_cycles=14 bench_update_cycles=13 bench_train_cycles=1697 synth_cells=73311
     die_area_um2=27959 power_mw=104.7 setup_slack_ns=0.011954 hold_slack_ns=0.011982
   SIGNOFF PASS coypu_rcb: 31 passed; not applicable: frozen, antenna, levels

Every figure lies within the record of r10 (``runs/signoff.csv``), and nothing is open in ``signoff/pending``. The run
took about 60 minutes, 40 of them in the sign-off command at 8 jobs. Not applicable: ``frozen`` (no ECO), ``antenna`` (the
kit has no antenna rules) and ``levels`` (one level, no hardened block inside). Release 1.0 is commit 9ea4735, which adds
this record and the unit pictures of this layout. After 2f539e1 only documents and pictures changed. The repository
carries no tags, so every release is named by its commit.
