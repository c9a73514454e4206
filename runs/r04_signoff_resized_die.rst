r04 Die sized to 62%, whole sign-off
====================================

The RTL settled at 65,866 synthesized cells, and the placed design then filled 59.7% of the free rows of the 203.04 x
133.92 um die, outside the floorplan check's 62 +- 2%. The die was made 13 rows lower, 203.04 x 130.41 um, which placed at
62.1%.

A first try repaired setup to a 30 ps margin, because the project's own flow check read the flow's parasitics 25.7 ps short
where sign-off had passed. It met the flow check (+16.7 ps) but put SLVT on 34.8% of the cells, over the limit of 32%, so
the margin went back to zero and the flow check's reading stands in ``signoff/pending``.

The whole sign-off run on the routed layout passed 26 checks and failed two.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +10.5 / +180.9 / +215.8 ps
   * - Setup slack, shift SS
     - +559.1 ps
   * - Hold slack, worst (FF)
     - +8.7 ps
   * - Clock latency, skew, port skew
     - 249 ps, 23.9 ps, 14.4 ps
   * - Power (workload, estimate)
     - 102.6 mW, of which SRAMs 55.0 mW
   * - Static IR drop, VDD
     - 3.63% (25.4 mV), over the 3% limit
   * - Coverage, lines and branches
     - 98.96%, 97.48%
   * - Mutants caught, all and control
     - 93.3%, 80.0%
   * - Placed cells, utilization of the core
     - 74,300, 69.9%

The failing lines::

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.6291 % (at most 3), 25.4 mV at u_update_log.u_memory.u_ram (198.32, 22.272)
   FAIL  constrained  18 of 19 items passed
           fail crossings/func: clk to ring_clk: no bound on the paths to u_ring_node.request_data[8]$_DFF_P_/SI,
           u_ring_reset.distribution$_DFF_P_/SI

The drop map in 25 x 20 um tiles showed 4 to 9 mV over most of the die and 15 to 25 mV east of x = 175 um. The M8 and M9
straps started 4 um into the core at a 21.6 um pitch, so the last VDD and VSS pair did not fit at the east edge and that
strip was fed from 21.6 um away. The offset is now 2 um, so the last pair fits.

The chains now begin with their ring_clk flops, so ``scan_in`` reaches ring_clk flops, and the false path from ``scan_in``
removed the crossing bound there. In func, ``scan_in`` keeps a false path to clk and gets the one-period bound to ring_clk.
