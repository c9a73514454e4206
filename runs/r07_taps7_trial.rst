r07 Size: a routed trial at TAPS = 7
====================================

The first placement (r01) estimated about 81,500 placed cells at ``TAPS = 7`` and placed 77,048 at ``TAPS = 6``, and
``TAPS = 6`` was kept, although by those figures 7 lies nearer the planned 80,000. This run settled it by measurement. The
RTL of the r05 layout, with only the top's ``TAPS`` default set to 7, was synthesized and taken to GDS in the r05 outline
(203.04 x 130.41 um), in its own build folder, with the flow's settings unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``TAPS = 6`` (r05)
     - ``TAPS = 7`` (this run)
   * - Synthesized cells
     - 65,876
     - 73,770
   * - Placed cell area, taps included
     - 11,301 um2 (62.1% of the free rows)
     - 12,258 um2 (67.4%)
   * - Standard cells after routing (fill, decap and taps left out)
     - 74,437
     - 82,873
   * - Distance from 80,000
     - 5,563
     - 2,873
   * - SLVT share
     - 28.1%
     - 30.3%
   * - Worst register fanout
     - 24
     - 32 (``u_engine.g_delta[1].u_delta.digit_two[0]``)
   * - Flow's worst setup slack after routing
     - -32.1 ps (step stage)
     - +8.1 ps

``TAPS = 7`` is nearer the plan, so the RTL was set to 7 and frozen again. The update engine grows most (29,085 cells
synthesized against about 26,000), because its four lanes serve 28 tap words per update instead of 24. The loop takes
``TAPS + 6`` = 13 cycles, and the testbench measures 1,697 cycles for 128 updates and a latency of 14 cycles, within the
limits of 15, 2,048 and 16.

The outline was then derived again from the placed area of this run, 12,258 um2, at 62% of the free rows (see
``doc/floorplan.rst``): 27 more rows give 203.04 x 137.70 um, within the die budget of 28,000 um2. The register at 32
loads showed that the RTL's per-tap copies alone do not hold fanout at 24, which the cloning stage of the flow now
handles. Sign-off was not run on this trial.
