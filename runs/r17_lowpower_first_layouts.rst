r17 Release 1.2: first layouts, tap clock groups and threshold recovery
=======================================================================

Release 1.2 synthesizes the patched copy of release 1.1 with the script of 1.0 (the netlist equals that of 1.1 byte for
byte, 74,180 instances in synthesis's report) and lays it out afresh with ``flow/lowpower.mk``. The signal pins are fixed
where the 1.1 abstract has them before any placement, so the timing-driven global placement sees them, and the cloning
stage now runs after that placement (``flow/lowpower/place.tcl``). The runs below were judged by sign-off's ``slack``,
``electrical`` and ``power`` checks (``signoff run signoff/coypu_rcb_lowpower.toml --only ...``), each about 14 minutes.
The layouts are not kept; their logs and reports are.

Cloning from placed timing
--------------------------

With the pins in place the placed timing means something: the worst register output slack after global placement was
-245 ps in the first layouts against -368 ps in 1.0, where the pins were still unplaced. The stage cloned 53 registers
above the load limit and, from the new rule (``CLONE_SLACK_LIMIT`` = 0), 202 registers of more than 8 loads whose output
slack was negative, 311 clones in all against 144 in 1.0. In 1.0 the timing rule chose no register at all.

Tap clocks
----------

The worst func setup path of 1.0 and 1.1 runs inside ``u_equalizer_0.g_tap[3]``, from ``broadcast_sum[12]`` to
``common_product[22]`` (+12.0 ps in r15), and the capture clock arrives 41.9 ps before the launch clock there. Tracing both
clock paths in r15's sign-off report shows that they share six buffers down to ``clkbuf_leaf_9_clk`` and then part, the
launch flop on ``clkbuf_leaf_82_clk`` and the capture flop on ``clkbuf_leaf_83_clk``:

.. code-block:: text

   launch : clkbuf_0 35.8 > 1_0_0 84.2 > 2_0_0 130.1 > 3_1_0 181.7 > 4_5__f 223.1 > leaf_9 265.6 > leaf_82 304.3 > CLK 305.6
   capture: clkbuf_0 31.7 > 1_0_0 74.7 > 2_0_0 115.2 > 3_1_0 160.7 > 4_5__f 196.8 > leaf_9 232.6 > leaf_83 262.1 > CLK 263.7
            clock reconvergence pessimism +33.0

So 33.0 ps of the 41.9 ps are the 5% derates on the shared part, which sign-off gives back, and the path pays 8.9 ps for
one unshared stage. The cause is the tree builder's clustering by place, which ignores the data paths: the 274 flops of
that tap lie within 26 x 22 um, yet hang on 13 leaf buffers under both level-2 branches of the tree. Over the 246
register pairs inside one tap with less than 20 ps of slack, each unshared stage cost about 6.5 ps, 15.6 ps on average and
up to 35 ps. Neither the skew bound (the tree's skew was 13.8 ps against 20) nor the placement of the tap's flops is the
cause.

``flow/lowpower/cts.tcl`` therefore gives each multiplier of each tap (the sample copies and the products of the common,
quadrature and in-phase products, 36 to 42 flops) one buffer at their centre, 42 in all, so that a sample-to-product
path shares the whole tree. The first version (run t2 below) used ``BUFx12`` buffers that the tree builder built under
as nets of their own, and the tree grew from 756 to 1,225 buffers. In a trial of the clock-tree stage alone on the same
placement, with power at the typical corner from the 1.1 activity:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Leaf buffers
     - Clock power (mW)
     - WNS after repair (ps)
     - In-tap pairs, mean and max skew (ps)
   * - Stock, as 1.0
     - 762
     - 589
     - 8.42
     - +7.4
     - 15.6, 27.3
   * - 42 ``BUFx12``, built under
     - 1,225
     - 906
     - 10.86
     - +13.7
     - 8.0, 29.5
   * - Stock with clusters of 64 sinks within 50 um
     - 676
     - 562
     - 8.08
     - +7.6
     - 13.9, 30.7
   * - 42 ``BUFx8`` as leaves, clusters of 64
     - 639
     - 529
     - 7.32
     - +12.8
     - 5.9, 30.6

The chosen tree declares the 42 buffers leaves of the tree (``set_cts_config -leaf_gates``), so the builder drives each as
one sink and builds nothing below it, and clusters the other sinks by 64 within 50 um (``CTS_ARGS`` in
``flow/lowpower.mk``). 182 of the 246 critical pairs now share their leaf, against one in the stock tree. The remaining
64 run from the active taps, which sit behind their own clock gate. The latency grows by about 30 ps and hold repair adds
about 12% more buffers, but the clock network is smaller.

Threshold recovery
------------------

``flow/lowpower/power.tcl`` runs on the routed database before the final report. It extracts the wires, and then tries
each cell whose setup slack at SS lies above the margin, the most relaxed first, at RVT and else LVT, and keeps the change
only if every path through the cell keeps the setup margin, a flop's data inputs keep the hold margin at FF and its
outputs stay under a 200 ps slew. A change that a later one pushed under the margin is taken back, with the changes on
the cells that the failing path's nets drive. The clock tree, its gates, the lockup latches and ties keep their cells. No
wire changes, since the kit's threshold twins share one footprint. On the 1.1 database the greedy pass changed 22,264
cells in about 8 minutes.

A version that also let cells take smaller drives after the tree, before routing, failed its own guard (run t3): setup
went to -2.6 ps and hold to -1.1 ps at FF, because a smaller load speeds up the driver's other paths. It was dropped.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, func SS (ps)
     - Hold, FF (ps)
     - Power (mW)
     - Clock / registers / logic (mW)
   * - r15 (1.1)
     - released layout
     - +12.0
     - +12.2
     - 104.94
     - 8.15 / 24.97 / 16.85
   * - t2
     - clones after the pins, 42 ``BUFx12`` groups, recovery to +10 ps
     - +8.7
     - +12.0
     - 105.95
     - 10.51 / 24.42 / 16.05
   * - t4
     - 42 ``BUFx8`` leaves and clusters of 64, recovery to +13 ps
     - +9.9
     - +10.5
     - 102.40
     - 7.15 / 24.05 / 16.24
   * - t5a
     - as t4, pins from the 1.1 abstract, scan ports buffered after stitching
     - +11.2
     - +8.7
     - 102.56
     - 7.51 / 24.14 / 15.94

t2 lost on the clock what the recovery gave, and t4 turned that around: -2.5 mW against 1.1, -1.0 mW of it on the clock
network and -1.5 mW on the registers and logic. Sign-off's electrical check refused t2 and t4 because the scan ports met
their chains with no buffer (``scan_in[2]``, ``scan_in[3]`` and ``scan_out[0]`` in t2). The chains are stitched after the
placement buffered the ports, and the repair took out a plain buffer put there by hand. ``flow/lowpower/place.tcl`` now
lets the cloning stage strip the port buffers as in 1.0, stitches the chains and buffers every port again, and holds the
scan port buffers with dont_touch. t5a passed that check. Its setup margin was met but its hold of +8.7 ps at FF left
0.7 ps over the hand-off's 8 ps.

The flow's own extraction read 1.3 ps more setup slack than sign-off on t2 (+10.0 against +8.7) and 1.3 ps more hold
slack on t5a (+10.0 against +8.7), so the recovery keeps 13 ps of setup and 10 ps of hold in the flow.
