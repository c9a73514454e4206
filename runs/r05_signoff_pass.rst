r05 Whole sign-off passes
=========================

The two fixes of r04 went into one flow run: the M8 and M9 mesh starts 2 um into the core, so its last strap pair fits at
the east edge, and ``scan_in`` is bounded to ``ring_clk`` in func. The whole ``signoff run`` on the routed layout ended::

   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   SIGNOFF PASS coypu_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Static drop, VDD
     - 3.63%
     - 1.60%
   * - Static drop, VSS
     - below 3%
     - 2.31%
   * - Setup slack, func SS / TT / FF
     - +10.5 / +180.9 / +215.8 ps
     - +9.3 / +178.7 / +213.7 ps
   * - Setup slack, shift SS
     - +559.1 ps
     - +558.2 ps
   * - Hold slack, worst (FF)
     - +8.7 ps
     - +4.0 ps
   * - Clock latency, skew, port skew
     - 249, 23.9, 14.4 ps
     - 252, 17.6, 9.1 ps
   * - Power (workload, estimate)
     - 102.6 mW
     - 102.4 mW
   * - Placed cells
     - 74,300
     - 74,437

The worst drop moved from the SRAM at the east end to a clock buffer near the north-east corner, on VSS. The drop and power
rest on the SRAMs' typical-only Liberty and the stated macro powers, so they are estimates.

The project's own checks on the same layout: utilization of the free rows 62.1%, SLVT on 28.1% of the routed cells, the
worst register output at 24 loads, eight chains of 1,533 to 1,534 flops that shift a pattern in simulation. The flow check
reads setup at the slow corner on the flow's own parasitics as -32.1 ps, in the update engine's step stage, where the
sign-off extraction gives +9.3 ps. That reading stands in ``signoff/pending``. Margin is thin everywhere: setup +9.3 ps,
hold +4.0 ps and fanout at its limit of 24.
