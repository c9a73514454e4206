r02 First routed run at full size
=================================

The full design went from synthesis to GDS in about 5.5 minutes on 8 threads. The die, 203.04 x 133.92 um, was sized from
a first placement for 62% utilization of the free rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Notes
   * - Placement
     - -114.5
     - -39.6
     - 74,000 cells, 61.3% of the free rows, ideal clocks
   * - Clock tree, after repair
     - -28.8
     - -0.41
     - 269 to 280 ps insertion, 10.6 ps skew, 1,157 hold buffers
   * - Global route
     - +0.7
     - 0
     - no overflow
   * - Detailed route
     - +3.3
     - 0
     - 0 router violations, 77,048 cells, SLVT 24.3%

Placement slack swung between -45 and -114 ps on the same netlist when only the scan order changed, so the placement
figure is judged only together with the repaired figure after the tree.

Two settings came from failures at sign-off on earlier layouts of this run. A clock-tree skew bound of 30 ps left port
registers outside sign-off's 30 ps window around the mean arrival, so the bound is 20 ps. Slew repair without margin left
a 330 ps slew after detailed routing, so slew and capacitance are repaired with a 20% margin.
