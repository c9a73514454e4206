r24 Release 1.3: first layouts at 645 ps
========================================

Attempt 1 of release 1.3: the flow of 1.2 with the constraints at 645 ps, the 19 data gate groups of r23 and the repair
margins of 1.2, on two netlists of the same RTL. One was synthesized with the layout constraints at 645 ps, the other is
the netlist of 1.2, synthesized at 678 ps. Timing is the flow's, at SS on its own extraction with the func constraints,
read by ``flow/fast/budget.tcl`` on the routed database before threshold recovery.

Synthesis at 645 ps
-------------------

At 645 ps the synthesis estimated a miss of 113 ps and took the clock as out of reach, so it aimed at what it could
reach and traded the rest of every path for area. The netlist came out smaller than at 678 ps:

.. list-table::
   :header-rows: 1

   * - Synthesis constraints
     - Cells
     - Area (um2)
     - Estimated miss
   * - 645 ps
     - 70,076
     - 16,713.8
     - 113 ps, clock out of reach
   * - 678 ps (release 1.2)
     - 74,180
     - 17,079.0
     - 74 ps

First pass: repair at 678 ps
----------------------------

The routed slack at 645 ps read 30 ps below what the repair had reported after global routing. The cause was in
``flow/post_cts.tcl``: after the tree it read the layout constraints of release 1.0 by a fixed path, so the repair after
the tree and after global routing aimed at 678 ps (the flow's stage report printed ``clock clk period 678.000000``).
Quickening the cells of the late paths did not move the worst path, whose cells were all SLVT already.

.. code-block:: text

   645 ps netlist:  budget: 1059 endpoints below 10 ps, worst slack max -24.4, tns max -4876.4
   678 ps netlist:  budget: 862 endpoints below 10 ps,  worst slack max -16.3, tns max -2353.6

The hook now reads ``REPAIR_SDC`` where the settings give it, and ``flow/fast.mk`` names the constraints at 645 ps. The
earlier releases give no ``REPAIR_SDC`` and read the same file as before.

Second pass: repair at 645 ps
-----------------------------

.. list-table:: Worst setup slack at SS at 645 ps, flow timing
   :header-rows: 1

   * - Netlist
     - After the tree (placement estimate)
     - Routed
   * - 645 ps
     - -25.5 ps
     - -12.8 ps
   * - 678 ps
     - +4.8 ps
     - +1.3 ps, 6 endpoints under 10 ps

All six endpoints under the bar on the 678 ps netlist are skew paths: four in the interpolators, from
``g_part[1].pair[0][3][0]`` to ``g_row[0].inner[25..27]``, and two in tap 6 of equalizer 0, with capture clocks 20 to
28 ps early net of the reconvergence credit. On the worst one the launch flop hangs on a leaf ``BUFx8`` of 46.6 ps
behind three more leaf buffers, and the capture flop is an RVT ``SDFHx3`` with 29.5 ps of setup time.

Result
------

The synthesis at 645 ps costs 14 ps at the routed layout, so release 1.3 keeps the synthesis of 1.2 at 678 ps
(``FAST_SYNTH_SDC`` in ``fast/flow.mk``), and the layout closes the rest. Hold at FF came out at 9.3 ps on the routed
wires after a repair to 15 ps, close to the hand-off's 8 ps, so the hold margin of the repair rose to 20 ps. The
threshold recovery of 1.2 failed on these layouts, as it should, since it may only keep the slack that it finds when that
lies under its margin, and did not.
