Integration notes
=================

COYPU-RCB is delivered as one flat hard macro. The digitizer ASIC places four instances, one per input channel, and joins
their register rings in a daisy chain. This page lists what you need to place, connect and time an instance at the top
level. The ports are described in :doc:`interface` and the physical plan in :doc:`floorplan`.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/coypu_rcb/views/``, and ``make gds``
writes the layout to ``build/coypu_rcb/final.gds``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``final.gds``, one folder up
   * - Abstract
     - ``coypu_rcb.lef``
   * - Timing, slow corner (SS, 0.63 V, 100 C)
     - ``coypu_rcb_ss.lib``
   * - Timing, fast corner (FF)
     - ``coypu_rcb_ff.lib``
   * - Netlist
     - ``coypu_rcb.v``
   * - Parasitics
     - ``coypu_rcb.spef``, from the kit's one set of extraction rules
   * - Constraints
     - ``coypu_rcb_func.sdc``, ``coypu_rcb_shift.sdc``

Each timing view is written in a session that has only its own corner loaded, from constraints without the input driving
cells, so that the fast view carries the fast clock-to-output delays. The SRAM models are typical only and are derated by
10% at every corner, so figures that rest on them are estimates.

Placement
---------

Abut the west edge to the downconverters' outputs and the east edge to the acquisition-memory writer. The ring, clock,
reset and scan pins are on the south edge. The thermal and process monitor of the chip goes over the block's 20 x 20 um
keep-out, which holds no cells and no wires below M5. You may route over the block on M8 and above only where you keep to
the block's supply straps, and nothing of yours may go below M5 over the keep-out.

Power
-----

VDD and VSS are pins on the M9 straps of the block's mesh. Feed every M9 strap from the top-level grid. The static IR-drop
limit of 3% of the supply is shared between the levels, because their drops add. The block's own share is its measured drop
in the run table, and the rest is the top level's.

Clocks and resets
-----------------

``clk`` runs at 1.475 GHz in func and 100 MHz in shift. ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk`` in func.
In shift the tester drives both clocks in phase. The port budgets count from the mean clock arrival at the port registers,
so the top must balance its clock to the block's insertion delay, which the timing views give.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pin and synchronized inside, so a reset must last at least three edges
of its clock, with the clock running. Each can be asserted alone (see :doc:`specification`).

Register ring
-------------

Connect ``ring_out_valid`` and ``ring_out_data`` of each instance to ``ring_in_valid`` and ``ring_in_data`` of the next, the
first instance's inputs to the ring master and the last instance's outputs back to it. Each node adds one ``ring_clk`` cycle.
The master addresses instance ``n`` (0 first) with hop count ``n`` and must keep to one outstanding request on the whole ring.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Their lengths are in the run table. Hold ``scan_en`` low in func.
The chains are stitched by location, so their order is not fixed between releases.
