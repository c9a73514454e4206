Integration notes
=================

COYPU-RCB is delivered as one flat hard macro. The digitizer ASIC places four instances, one per input channel, and joins
their register rings in a daisy chain. This page lists what you need to place, connect and time an instance at the top
level. The ports are described in :doc:`interface` and the physical plan in :doc:`floorplan`.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/coypu_rcb/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``coypu_rcb.gds``, a copy of the final GDS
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

Each timing view is written in a session that has only its own corner loaded, from the func constraints without the input
driving cells, so that the fast view carries the fast clock-to-output delays and no arc counts a driver. Its second comment
line gives the mean clock arrival at the registers from each clock pin. The timing views hold the func mode only. The SRAM
models are typical only and are derated by 10% at every corner, so figures that rest on them are estimates.

The constraints in ``constraints/`` find the register nearest the mean clock arrival on the routed tree by procedures of
the sign-off installation. The delivered constraints need none of them: they name that register as ``-reference_pin``,
chosen with both corners loaded, and propagate the clocks. ``make views`` reads each delivered file in a fresh session with
the delivered netlist and parasitics. The view fails on any warning or error while the file is read, such as a name that
matches nothing, and on any worst slack at SS or FF that differs from that of the source constraints on the layout.

The abstract and both timing views are also kept under version control in ``views/``. ``make views-update`` copies them
there from the build, and sign-off compares a clean rebuild with them, so run it whenever the layout changes.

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

Timing at the ports
-------------------

The timing views describe the block from its pins. Each input has a setup and a hold constraint and each output a
clock-to-output delay, all counted from the clock edge at ``clk`` or ``ring_clk``, with the block's clock tree and 5% OCV
inside. The port budgets of the specification count from the mean clock arrival at the registers instead. If your clock
reaches the block's registers at that mean, an input that meets its budget arrives at the pin by the mean arrival plus its
input delay, and an output is needed by the mean arrival plus the period less its output delay.

The first table reads both timing views at a 20 ps transition on clock and data and a 10 fF load beside each output's own
capacitance, and takes the worst pin of each group. Liberty is the setup or hold constraint of an input, or the late or
early clock-to-output delay of an output. Margin is what stays against the budgets of the func constraints:

- Input setup: period, less setup uncertainty, setup constraint, mean arrival and the maximum input delay.
- Input hold: mean arrival and the minimum input delay, less the hold constraint and hold uncertainty.
- Output setup: period and mean arrival, less setup uncertainty, the maximum output delay and the late clock-to-output.
- Output hold: early clock-to-output and the minimum output delay, less mean arrival and hold uncertainty.

Sign-off is the worst slack of the same ports in the sign-off timing. Pin is the greatest pin capacitance of the group, which
your driver sees on an input. All figures are in ps, from a development layout of the block, and are not yet those of the
release. ``make port-timing`` prints both tables from the built views and the last sign-off run, whose ``timing`` folder
``SIGNOFF_TIMING`` names.

================  =====  =======  ===========  ==========  ============  ===========  ==========  ============
Ports             Check  Pin, fF  Liberty, SS  Margin, SS  Sign-off, SS  Liberty, FF  Margin, FF  Sign-off, FF
================  =====  =======  ===========  ==========  ============  ===========  ==========  ============
Subband inputs    setup  12.6     -1.8         106.5       98.7          -38.1        258.0       255.0
Subband inputs    hold   12.6     250.3        24.9        21.1          150.4        9.6         4.7
Reference inputs  setup  18.8     -135.0       169.8       97.2          -81.1        231.1       204.6
Reference inputs  hold   18.8     253.1        22.1        38.4          148.6        11.5        15.4
Sample outputs    setup  8.2      519.4        116.8       114.7         283.4        237.7       235.2
Sample outputs    hold   8.2      431.4        140.1       139.5         241.0        65.0        62.9
Ring inputs       setup  10.6     584.7        4269.5      4270.3        262.5        4641.9      4643.7
Ring inputs       hold   10.6     90.3         27.5        29.4          53.9         13.7        9.8
Ring outputs      setup  11.9     377.0        4728.8      4726.0        189.1        4866.5      4864.9
Ring outputs      hold   11.9     304.8        171.0       161.6         161.5        77.9        73.7
================  =====  =======  ===========  ==========  ============  ===========  ==========  ============

Margin and sign-off slack differ because sign-off drives every input through the BUFx2 cell of the constraints, and counts
each budget from one reference register at its late arrival for setup and its early arrival for hold. The reference inputs
have the largest pin load, so that cell's slow edge costs them the largest share. Drive them with a stronger cell if you
need their margin. The hold margins at FF are the smallest, and a clock that reaches the block later than your balance
assumes loses its lateness from them.

The second table gives each clock's insertion delay from its pin at the same 20 ps transition. Least and greatest are the
clock tree paths of the timing views, and mean is the arrival that the budgets count from. Balance your tree to the mean.

========  =========  ============  ========  =========  ============  ========
Clock     Least, SS  Greatest, SS  Mean, SS  Least, FF  Greatest, FF  Mean, FF
========  =========  ============  ========  =========  ============  ========
clk       268.0      309.9         283.3     159.0      181.3         168.0
ring_clk  114.7      129.0         125.8     68.9       78.1          75.6
========  =========  ============  ========  =========  ============  ========

In shift mode every data port has a budget of half the 100 MHz period, and sign-off times them there. The timing views
don't cover that mode.

Register ring
-------------

Connect ``ring_out_valid`` and ``ring_out_data`` of each instance to ``ring_in_valid`` and ``ring_in_data`` of the next, the
first instance's inputs to the ring master and the last instance's outputs back to it. Each node adds one ``ring_clk`` cycle.
The master addresses instance ``n`` (0 first) with hop count ``n`` and must keep to one outstanding request on the whole ring.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Their lengths are in the run table. Hold ``scan_en`` low in func.
The chains are stitched by location, so their order is not fixed between releases.
