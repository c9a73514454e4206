r13 Overrange flags as an ECO on the routed 1.0 layout
======================================================

Release 1.1 adds four sticky flags to ``STATUS``. The RTL change stands in ``eco/overrange.patch``, which make applies to
a copy of the checkout (``make overrange-src``). The copy was synthesized with the script and settings of 1.0 (74,180
instances in synthesis's report, 74,170 standard cells by sign-off's ``synth_cells``), and the ECO stage (``make
overrange-eco``, ``eco/overrange.tcl``) patched the routed 1.0 database of r10 without rerunning the flow. It copies every
cell of the new unit ``u_overrange`` under its synthesized name, and the 62 gates between that unit and the registers it
reads (mostly inverters, because every register holds its complement alone), joins their inputs to the QN nets of the
same registers in the layout, and adds a splice of ten cells to the four ``STATUS`` read bits, so that the read data of
bits 6 to 9 becomes the old data OR the selected flag. The new flops are scan flops, each stitched into the nearest chain
and clocked from the nearest free leaf of the core tree that holds no port register. New cells are placed at the mean
of what they connect to and legalized with every start cell locked. Repair, incremental global routing and detailed
routing of the changed nets follow, then fill. The whole stage, with synthesis and the flow's final report and GDS, takes
about 4 minutes at 8 layout threads.

The first pass joined the new readers straight onto the register outputs. Synthesis reads most of the 371 source bits
twice, and on the recombiner the second load cost an existing path 11 ps, so the stage now gives a register whose
readers would lose more than 2 ps, and stay under 40 ps of slack, a buffer beside it that takes only the new pins.
That added 107 buffers and kept every existing endpoint within 11.8 ps of its 1.0 slack. A sign-off check also refused
the first layout, because 118 new nets carried the name of a cell (the isolation buffers, the splice, and one copied top
gate). The stage now names such nets apart and stops if it cannot.

The incremental global route starts from the routes that it reads back from the 1.0 database, which overflow their
gcell edges by 2 tracks in all, and reroutes only the changed nets, so that overflow stays. Detailed routing left no
violation, and sign-off's routing check passed.

What the ECO changed, from sign-off's ``frozen`` check, with the kinds of the added cells from the ECO stage's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 496: 298 of ``u_overrange`` (21 flops), 62 gates outside it, 10 of the splice, 107 isolation and 19 repair buffers
   * - Start cells moved, removed or resized
     - 0
   * - Nets rerouted (sign-off's ``nets_rerouted``)
     - 968: 496 new and 472 with new wiring, of which about 37 are neighbours that the router moved
   * - Scan chains
     - 1,649 to 1,662 flops (0.8% apart), every chain shifts in the scan simulation
   * - Most loads on a register that the flags read
     - 21
   * - SLVT share
     - 22.3%

The goals of the ECO's configuration follow from what the change needs: 370 cells of logic and at most one isolation or
repair buffer for every second register bit read, 560 cells, and one new net a cell, the 417 existing nets that gain pins
(371 source bits, four read bits, 21 chain links and 21 clock leaves) and a tenth more for the router's neighbours, 1,100
nets.

Sign-off on the ECO'd layout (``signoff/coypu_rcb_overrange.toml``, partial runs ``--only logic,layout,timing``,
``power,ir,drc,lvs`` and ``lock,design,bench,faults``) against r10:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (1.0)
     - r13 (1.1)
   * - Setup slack, func SS
     - +12.0 ps
     - +12.0 ps
   * - Hold slack, worst at FF
     - +12.0 ps
     - +12.2 ps
   * - Setup slack, shift SS
     - +533.6 ps
     - +533.6 ps
   * - Standard cells placed
     - 82,945
     - 83,441
   * - Cell area
     - 12,773 um2
     - 12,821 um2
   * - Power on the workload (estimate)
     - 104.7 mW
     - 104.9 mW
   * - Static drop, VDD and VSS (estimate)
     - 1.63%, 1.83%
     - 1.63%, 1.83%
   * - Die
     - 203.04 x 137.70 um
     - unchanged

The worst func setup path at SS is still the one of 1.0, inside ``u_equalizer_0.g_tap[3]`` from ``broadcast_sum[12]`` to
``common_product[22]`` (618 ps of data, capture clock 41.9 ps early), and the worst hold at FF is a snapshot bank's write
data at +12.2 ps. No path of the flags comes near either: their worst setup end on the flow's extracted wires has
+60.0 ps, at ``u_registers.response_data[7]``.

Worst paths of each mode, corner and check (``scripts/worst_paths.py --count 1``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Endpoint
     - Slack (ps)
   * - func
     - SS
     - setup
     - ``u_equalizer_0.g_tap[3].common_product[22]``
     - +12.0
   * - func
     - SS
     - hold
     - ``u_interpolator_1.g_part[0].g_row[1].outer[22]``
     - +28.4
   * - func
     - FF
     - setup
     - ``input_strobe`` from ``ref_strobe``
     - +203.2
   * - func
     - FF
     - hold
     - ``u_snapshot.u_bank_5.u_ram`` from ``u_snapshot.request_data[46]``
     - +12.2
   * - shift
     - SS
     - setup
     - ``u_core_reset.stage_first`` from ``rst_n``
     - +533.6
   * - shift
     - FF
     - hold
     - ``u_snapshot.u_bank_5.u_ram`` from ``u_snapshot.request_data[46]``
     - +12.2
