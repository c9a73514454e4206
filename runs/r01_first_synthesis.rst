r01 First full synthesis and the choice of TAPS
===============================================

The first synthesis of the complete RTL at ``TAPS = 6``, at the slow corner with LVT, RVT and SLVT, gave 65,755 cells and
16,126 um2, macros included. Synthesis estimated the worst path at -47 ps, in an interpolator row sum and an equalizer
product stage.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Update engine
     - 27,784
     - 49,000
   * - Equalizers, two
     - 22,034
     - 22,000
   * - Interpolators, two
     - 10,973
     - 12,000
   * - Recombiner
     - 1,154
     - 3,000
   * - Snapshot, tap store, log control
     - 1,480
     - 4,000
   * - Registers, ring node, reference alignment, top
     - 2,330
     - 4,000

The update engine came out far below the plan, because it shares four prediction lanes and four delta lanes over the
``TAPS`` slots of each update instead of building ``4 * TAPS`` multipliers of each kind. The loop then takes ``TAPS + 6``
cycles, 12 at ``TAPS = 6``, within the limit of 15.

The first placement of this netlist (r02) placed 77,048 standard cells, fill, taps and decaps aside. That is the nearest
that any ``TAPS`` in the accepted range comes to the planned 80,000, since the equalizers grow by about 2,000 cells a tap
and ``TAPS = 7`` would place an estimated 81,500 with the loop at 13 cycles (an estimate from the per-tap growth, not a run). ``TAPS`` stays at 6, which is also the plan's value.
