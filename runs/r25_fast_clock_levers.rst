r25 Release 1.3: capture flops, clock leaves and an SLVT clock tree
===================================================================

From the routed +1.3 ps of r24 (678 ps netlist, repair at 645 ps), two attempts at the last paths, both on the flow's
timing at SS with the func constraints.

Attempt 2: thresholds on the routed layout
------------------------------------------

The recovery stage (``flow/lowpower/power.tcl``) already moves the cells of paths under its 15 ps margin one threshold
down before it recovers power. Two additions, which release 1.3 turns on and the earlier releases leave off:

* ``POWER_QUICKEN_ENDPOINTS`` moves the capture flop of such a path down too. An RVT ``SDFHx1`` has about 35 ps of setup
  time at SS, its SLVT twin about 21 ps, and 76% of the endpoints under the bar in r23 were captured by RVT flops.
* ``POWER_CLOCK_SKEW`` (``flow/lowpower/skew.tcl``) takes the worst path and tries its capture leaf, the buffer or gate
  that drives the capture flop's clock pin, one threshold slower, then its launch leaf one threshold faster, and keeps a
  change only where the worst setup slack gains and hold at FF keeps its floor. Leaves of the port registers keep theirs.

.. code-block:: text

   power: 172 cells to a lower threshold took setup from 1.3 to 7.1 ps at SS
   power: clock leaf clkbuf_leaf_223_clk to BUFx12_ASAP7_75t_R, setup 7.1 to 9.7 ps, hold 9.3 ps
   power: clock leaf clkbuf_leaf_215_clk to BUFx12_ASAP7_75t_R, setup 9.7 to 10.6 ps, hold 9.3 ps

The next worst path, tap 6 of equalizer 0 from ``active_difference[11]`` to ``i_product[21]``, gained to 13.5 ps with
either of its leaves, the tap's multiplier leaf slower or the tap register's gate faster, but hold at FF fell to 5.0
and 7.6 ps, so both were taken back. The recovery then lost setup from 7.1 to 5.4 ps and stopped. With the hold margin
at 20 ps the same steps went from -2.0 to +10.9 ps. The flow would have closed at about +11 ps, which sign-off reads
about 3 ps lower, under the hand-off's 10 ps.

Attempt 3: an SLVT clock tree
-----------------------------

The skew paths lose to the 5% derates on the unshared stages of the tree, which grow with its insertion delay (about
275 ps, seven buffer stages of 25 to 47 ps). The tree builder was given the SLVT twins of its four buffers, with
everything else as in attempt 2:

.. list-table:: Worst slack at SS, flow timing, 645 ps
   :header-rows: 1

   * - Stage
     - LVT tree, hold margin 20 ps
     - SLVT tree, hold margin 20 ps
   * - After the tree and its repair (placement estimate)
     - +4.8 ps setup, +9.1 ps hold
     - +11.5 ps setup, +20.0 ps hold
   * - Routed, before the recovery stage
     - -2.0 ps
     - +17.2 ps, hold +10.4 ps at FF
   * - After capture flops and clock leaves
     - +10.9 ps
     - nothing to do
   * - After threshold recovery (margin 15 ps)
     - stopped
     - +15.0 ps setup, +10.4 ps hold, 17.6% SLVT

These two runs ran at 7 threads side by side; the release flow runs at 8.

Result
------

``flow/fast.mk`` builds the tree of SLVT buffers (``BUFx12``, ``BUFx8``, ``BUFx6f`` and ``BUFx4``) and repairs hold to
20 ps. The multiplier leaves of the taps, which ``flow/lowpower/cts.tcl`` places, stay LVT ``BUFx8``. The capture flop and
clock leaf steps stay on, since they only act on paths under the margin.
