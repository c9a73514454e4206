r22 Release 1.2: release run of the three releases from a clean checkout
=========================================================================

A fresh clone of commit e63f280, with no build folder, ran on this machine:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8

It took 1 h 45 min of wall time (21:55 to 23:40): about 21 minutes for the three builds, their views and own checks,
then the sign-offs of 1.0, 1.1 and 1.2, one after the other. It ended with exit status 0 and these verdicts:

.. code-block:: text

   SIGNOFF PASS coypu_rcb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS coypu_rcb_overrange: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS coypu_rcb_lowpower: 32 passed; not applicable: antenna, levels

Each ``report.json`` says ``release: true`` with nothing left out (``not_run`` empty), and ``tb/pending`` holds no row.
The lock check passed in all three, the record check compared its 18 figures with ``runs/signoff.csv`` and passed in
all three, the rebuilt check found the committed views equal to the rebuilt ones (3 of 3 for 1.0, 5 of 5 for 1.1 and 1.2),
and the faults check caught every planted fault (18 of 18 for 1.0, 23 of 23 for 1.1 and 1.2). The clone's working tree
was unchanged after the run.

The own checks inside the run held the three routed DEFs to their released sums:

.. code-block:: text

   check-release-def: build/coypu_rcb/final.def against eco/release_1.0.md5      OK   73ebe0a286b2187c708e160143c096d1
   overrange-check-def: build/overrange/final.def against eco/release_1.1.md5    OK   5153c26651084626e95fe3ef4a9c2dc9
   lowpower-check-def: build/lowpower/final.def against eco/release_1.2.md5      OK   54c4086cf0b31c7e010123700a56d265

and each release's floorplan, flow, scan, cell mix and equivalence checks passed as in r15 and r21 (1.0: chains of 1,648
to 1,649 flops, SLVT 22.3% of 82,945 cells; 1.1: chains of 1,649 to 1,662, SLVT 22.3% of 83,441; 1.2: chains of 1,676
to 1,677, SLVT 14.6% of 88,660), with the testbench runs at ``TAPS`` = 3 and 8 (6 runs) and the four-state runs.

Figures of the three sign-offs
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - Setup, worst of func and shift at SS
     - +12.0 ps
     - +12.0 ps
     - +13.1 ps
   * - Hold, worst of both modes at FF
     - +12.0 ps
     - +12.2 ps
     - +11.6 ps
   * - Power on the workload (estimate)
     - 104.70 mW
     - 104.94 mW
     - 97.22 mW

The figures of 1.2 equal those of r21 (setup 13.147 ps, hold 11.552 ps, power 97.218 mW), since the layout is the same
byte for byte. Release 1.2 is the layout of r21, whose record gives the power breakdown, clones, tap clock spread and worst
paths of each mode and corner.

What was not run
----------------

Nothing else ran on the machine during the run. Commits after e63f280 change only the run records, the README and the
documents in ``doc/``, which no sign-off check or build step reads. Power and IR drop are estimates, as in every run.
