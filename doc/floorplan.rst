Floorplan and clocking
======================

The block is a rectangle of 203.04 x 137.70 um (1.47:1), wider from west to east along the data flow. Data enters on the
west edge, leaves on the east edge, and the ring, clocks, resets and scan come in on the south edge. The outline is set by
``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``, and ``scripts/check_floorplan.py`` holds every placed design to the
rules on this page.

Die size
--------

The die is sized for 62% utilization of the rows left free by the macro row, its halos and channels, and the keep-out, on
the placed design. Scan flops, the clock tree, hold buffers and repair add area after synthesis, so the size comes from a
placement of the full design and not from the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Placed cells at ``TAPS = 7``, taps included
     - 12,258
   * - Rows at 62% (12,258 / 0.62)
     - 19,770
   * - Macro row band, macros 6,330 and halos and back gaps 1,240
     - 7,570
   * - Keep-out with its row margin
     - 420
   * - Core margin and row rounding
     - 260
   * - Sum
     - 28,020

The height is then rounded down to a whole row, 137.70 um (510 rows of 0.27 um), which keeps the die within its budget of
28,000 um2. The die is 27,958 um2, and the placed cells use 62.3% of the free rows.

The macro row fixes the width: 158.8 um of macros, two 2 um gaps between pairs, five pin channels of about 5.5 um and the
gap for the south pins. The height follows from the area.

Macro row
---------

The ten SRAMs stand in one row along the south edge. The eight snapshot banks form four facing pairs, one bank in R0 and
its partner mirrored (MY), so that the pins of both, which the kit puts on one vertical edge, share one channel that opens
north. The tap store and the update log form a fifth facing pair at the east end of the row. The south-edge pins sit in an
11.2 um gap between the second and third bank pairs, with the ring node placed beside them. ``flow/macros.tcl`` finds the
macros by master name and places them on the M4 track grid.

Main pipeline and update engine
-------------------------------

The standard cells are placed by the flow's timing-driven global placement, with no fences, so the figure below shows
where the units settle in the layout of r10 rather than a plan. The two equalizers fill the west and the north-west, the
subband 1 equalizer along the west pins and the subband 0 equalizer north of the keep-out. The interpolators and the
recombiner lie in the north-east by the east pins. The update engine, which reads all eight banks, takes the middle of
the die over the macro row and around the keep-out. Bank read data is registered at the banks, which costs only lead
cycles ahead of the update loop. Placement can move a unit between layouts, and an earlier layout (r08) put one
equalizer in the south-east. The samples and products that cross the die pass through register stages of their own, so
the placement costs no cycle of latency.

.. figure:: floorplan_units.png

   Placed cells of the routed layout coloured by unit, with the macros, the keep-out and the pin groups outlined.

Release 1.1 keeps this floorplan and every placed cell. Its ECO puts each new cell in a free site near the registers that
it reads, so the flag logic settles beside the interpolators and the recombiner in the north-east, along the tap ring of
the update engine in the middle, and by the register file north of the pin gap. Its 21 flops take their clocks from the
nearest free leaves of the core tree. On the routed layouts, where the floorplan check reports the utilization of the
free rows without judging it, it rises from 65.5% in 1.0 to 65.8% in 1.1 (62.7% for 1.0 as placed, before the tree and
hold repair).

.. figure:: layout_overrange.png

   Placed cells of the release 1.1 layout, with the 496 cells that the ECO added ringed.

Release 1.2 lays the function of 1.1 out afresh inside the same outline, macro row, keep-out and grid, which its flow
builds with the scripts of 1.0, and fixes the signal pins where the 1.1 abstract (``views/overrange/coypu_rcb.lef``) has
them before any placement (``flow/lowpower/pins.tcl``). Placement starts again, so the units settle differently: one
equalizer in the north-west and the other east of the middle, the interpolators along the north-east and east, and the
update engine again in the middle around the keep-out.

.. figure:: layout_lowpower.png

   Placed cells of the release 1.2 layout coloured by unit.

Keep-out
--------

The 20 x 20 um keep-out for the chip's thermal and process monitor is centred 40% in from the west edge and 55% up from
the south edge. ``flow/floorplan.tcl`` cuts every row that comes within 0.54 um of it, so that it holds no cells and no
followpins, and the grid's vias at the followpin ends stay outside. A placement blockage and routing obstructions on M1 to
M4 cover it, so no wire below M5 crosses it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - Subband inputs just north of the macro row, reference inputs above them
   * - East
     - M4
     - ``out_valid``, ``out_sample``
   * - South
     - M5
     - Clocks, resets, ring and scan, in the gap of the macro row

Signals route on M2 to M7. M8 and M9 carry power only.

Power grid
----------

``flow/pdn.tcl`` builds the grid:

* followpins on M1 and M2 along every row,
* M5 and M6 straps at 5.4 um pitch, which also reach the SRAM rails on M4 through a macro grid,
* narrow M7 straps of 0.544 um at 21.6 um pitch under the M9 straps, which carry the vias from M6 up,
* an M8 and M9 mesh of 1.6 um straps at 21.6 um pitch, whose M9 straps are the block's ``VDD`` and ``VSS`` pins.

Vias from M6 to M7 stand at a cut pitch of 0.078 um, and from M8 to M9 at 0.114 um, to keep the via spacing rules. For the
drop analysis each snapshot bank counts 1.5 mW and each other macro 1 mW, which are estimates.

Clock tree
----------

``clk`` and ``ring_clk`` each get their own tree of LVT buffers (``BUFx12``, ``BUFx8``, ``BUFx6f``, ``BUFx4``), built with a
skew bound of 20 ps, because sign-off holds the registers on port paths within 30 ps of the mean arrival. Clock wires are
estimated on M5. The SRAM clock pins are taken off the net before the tree is built, so that the tree balances the
registers alone and the SRAMs are not clocked ahead of the logic that talks to them. Each SRAM clock pin then gets its own
buffer beside the nearest leaf buffer, fed from the same net. Clock gates sit inside the register groups that they serve and
take ``scan_en`` on their test enables.

After the tree the constraints are read again with the tree built, so that the port budgets count from the mean clock
arrival, and setup and hold are repaired at the slow and fast corners with a hold margin of 15 ps.

In releases 1.0 and 1.1 the tree builder clusters the sinks by place alone. Inside an equalizer tap that splits the
sample copies and products of one multiplier over leaves of different branches, so that the 5% derates of the unshared
stages, about 6.5 ps a stage, cost the tap's setup paths up to 35 ps (see ``runs/r17_lowpower_first_layouts.rst``).
Release 1.2 (``flow/lowpower/cts.tcl``) gives each multiplier of each tap one ``BUFx8`` at the centre of its 36 to 42
sample and product flops, declared a leaf of the tree, so that the builder drives it as one sink and a sample-to-product
path shares the whole tree. The other sinks are clustered by up to 64 within 50 um. The core tree has 724 buffers
against 766 in 1.1 and draws less power, at about 30 ps more latency. ``make lowpower-clock-spread`` gives the spread of clock arrival
over each tap, each multiplier and the port registers, and ``make overrange-clock-spread`` the same for 1.1.

Scan
----

Scan flops replace the plain flops after the floorplan. After the first global placement the flops are cut into eight
strips from west to east and stitched by location into eight chains of equal length, up the west half of each strip and
down the east half. The ``ring_clk`` flops come first in their chain, followed by a lockup latch, so that no chain ends on
the other clock. A synchronizer's first stage is always followed in its chain by its own second stage, so no chain ends
on a first stage.

Release 1.2 clones and stitches after the global placement that sees the pins (``flow/lowpower/place.tcl``), so the
cloning stage reads timing that the pins bound. A register is cloned above 23 loads, or above 8 loads when its placed
output slack lies under -20 ps, and each copy stands at the centre of the loads that it takes. The stage's report,
``3_clone.rpt``, lists each cloned register with its loads and slack before and after. The chains are then stitched and
every port is buffered again, since the trial buffering of the cloning stage takes out the port buffers, and the buffers
of the scan ports are kept from the repair.

Power
-----

Release 1.1 draws 104.9 mW on the workload (r15). The SRAMs take 55.0 mW of it and no layout can change them, so the
5.35 mW that release 1.2 has to save must come from the 50 mW of standard cells (``runs/r16_power_breakdown_1_1.rst``).
The levers and what each was expected to give, from r16, against what the layout of r19 gave in sign-off:

.. list-table::
   :header-rows: 1

   * - Lever
     - Expected (mW)
     - Given (mW)
   * - A smaller clock tree, with the tap groups as leaves and clustered sinks
     - about 1
     - 1.0 (clock network 7.12 against 8.15 mW)
   * - Thresholds of cells with slack raised on the routed wires, keeping 13 ps of setup and 10 ps of hold in the flow
     - 0.25 to 0.5
     - 1.7 on the registers and logic (40.14 against 41.82 mW), with the repair aimed 10 ps past setup
   * - Smaller drives after the tree
     - 0.2 to 0.5
     - 0.2 in a trial, not taken
   * - Fewer hold buffers
     - 0.04
     - not taken
   * - Clones from placed timing
     - a cost of about 1.5 uW a clone
     - 278 clones against 144 in 1.1

Together these gave 2.7 mW, and the layout of r19 drew 102.2 mW. The rest came from the lever that r16 had left to the
RTL, gating the flops that seldom change, done in the layout with the registers' own data as the enable (r20):

.. list-table::
   :header-rows: 1

   * - Lever
     - Expected (mW)
     - Given (mW)
   * - Clock gates on 2,937 flops that change in at most 5% of cycles, enabled when some bit's D differs from its
       state (180 gates)
     - 4.65
     - 5.0 (r21 against r19: 97.22 against 102.22 mW, the registers 18.86 against 24.16 mW)

The gates sit on the free clock tree (``flow/lowpower/gating.tcl``, from the floorplan hook ahead of the scan swap):
each group of a register's bits, or of a module's small registers, gets one ``ICGx1`` whose enable ORs one ``XNOR2x1``
of D and QN per bit, and whose test enable the scan swap puts on ``scan_en``. Flops behind the RTL's own gates, on
``ring_clk``, on port paths, in the ring interface, register file and reset synchronizers, or with less than 100 ps of
setup slack at D in r19 are left out; ``flow/lowpower/gating.txt`` lists the groups, made by
``make lowpower-gating-survey lowpower-gating-list`` from r19's layout, activity and power table. The layout of r21
draws 97.2 mW.

The gates and their logic take about 680 um2 at the kept outline, so release 1.2 places at 66.2% of the free rows
against the specification's 62%, 4.2 points over it where the floorplan check allows 2 (62.7% in r19). The outline
was sized from the placed cells of release 1.0 and stays that of 1.1, since 1.2 replaces 1.1 without a change at the
top, so ``make lowpower-check-floorplan`` reports the utilization of 1.2 without judging it. The routed layout has no
router violations and no DRC. The SRAM clocks still run on every edge, whether or not a memory is enabled, which only
the RTL wrappers can change.


Release 1.3 at 645 ps
---------------------

Release 1.3 is the function of 1.1 closed at 645 ps, inside the outline, pins, macro row, keep-out and M8 and M9 mesh of
release 1.2. Its flow (``flow/fast.mk``, ``fast/``) lays the block out afresh from the same scripts as 1.2, with its own
constraints at 645 ps (``constraints/coypu_rcb_fast_func.sdc`` and ``coypu_rcb_fast_flow.sdc``).

Budget
~~~~~~

``make fast-budget`` times the routed layout of release 1.2 at 645 ps with no new layout, at SS on the flow's
parasitics, and sets every endpoint under the hand-off's 10 ps of setup slack in a class (``scripts/setup_budget.py``).
A path whose capture clock arrives more than 15 ps before its launch clock, after the reconvergence credit, counts as a
skew path whatever its data path. The layout that met +13.1 ps at 678 ps gives -18.0 ps and 2,853 endpoints under the bar
(r23):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Captured by RVT flops
   * - Tap broadcast, sample copies to the products
     - 266
     - -18.0
     - 235
   * - Multiplier to adder tree
     - 187
     - -17.9
     - 119
   * - Equalizer to interpolator, around the keep-out
     - 8
     - -17.5
     - 4
   * - Interpolator and recombiner
     - 266
     - -18.0
     - 212
   * - Update loop
     - 291
     - -17.9
     - 249
   * - Port registers
     - 3
     - -16.9
     - 3
   * - Clock skew or early capture
     - 1,831
     - -18.0
     - 1,357
   * - Other (bank read data to the register file)
     - 1
     - -7.2
     - 1

The miss is spread evenly, since the repair of 1.2 brought every path to about 10 ps past 678 ps. By unit the update
engine holds 1,347 of the endpoints, the equalizers 878, the interpolators 520 and the recombiner 64. The worst paths
carry 470 to 560 ps of cells and under 10 ps of wire delay at the input pins, so wire length does not bind, and two
thirds of the endpoints are skew paths, where the launch clock comes 35 to 45 ps after the capture clock before the credit
(launch at 300 to 312 ps against a mean arrival of 282 ps). The worst of them launch from flops behind the data clock gates
of 1.2, whose gate and extra buffer stage put them late. Of the 180 data gates, 149 have their own enable under the bar.

Plan
~~~~

.. list-table::
   :header-rows: 1

   * - Lever
     - Serves
     - Estimate
   * - Repair after the tree and after global routing at 645 ps, aiming 10 ps past setup
     - every class
     - most of the 33 ps, as at 678 ps
   * - Thresholds: the repair's own swaps, then the recovery stage's lower thresholds on late paths, now with the
       capture flop too, whose setup time drops from about 35 to 21 ps from RVT to SLVT, within 32% SLVT
     - every class, most of all the skew paths, whose endpoints are 76% RVT
     - 5 to 14 ps on the last paths
   * - Useful skew: a clock leaf buffer or gate of the worst path one threshold slower on the capture side or faster on
       the launch side, on the routed layout, kept only where setup gains and hold keeps its floor
     - skew paths
     - a few ps on the last paths
   * - Data clock gates of 1.2 kept only where the gate's enable and its flops keep the bar (19 of 180 groups, 346 of
       2,937 flops, ``make fast-gating-keep``)
     - skew paths from gated flops, gate enables
     - the 149 enables and the late launches, for about 4.4 mW
   * - Clones from placed timing, as in 1.2, now against the 645 ps timing
     - tap broadcast, whose sample copies show up to 125 ps clock to output
     - more clones of the broadcast and tap registers
   * - Placement regions or bounds along the data flow
     - equalizer to interpolator
     - not needed, with under 10 ps of wire delay on any worst path
   * - Pin-side buffers
     - port registers
     - not needed, with 3 endpoints
   * - Synthesis at 645 ps
     - every class
     - to be judged by layout, since the synthesis may take the clock as out of reach

The power goal of 110.3 mW is 1.1's energy per cycle at 645 ps. From 1.2's 97.2 mW, the dropped gates add about 4.4 mW
and the faster clock 5%, about 107 mW before the extra SLVT cells.

What the levers gave
~~~~~~~~~~~~~~~~~~~~

Three attempts closed the block (runs r24 and r25), timed by the flow at SS on its extraction before the recovery stage
unless marked:

.. list-table::
   :header-rows: 1

   * - Lever
     - Given
   * - Synthesis at 645 ps
     - a loss: the synthesis took the clock as out of reach and built a smaller netlist (70,076 against 74,180 cells)
       that routed 14 ps worse (-12.8 against +1.3 ps), so 1.3 keeps the synthesis of 1.2 at 678 ps
   * - Repair after the tree and global routing at 645 ps
     - from -16.3 to +1.3 ps, once the tree hook read the 645 ps constraints (it had read those of 1.0 by a fixed path)
   * - Capture flops and cells of late paths to lower thresholds on the routed layout
     - +1.3 to +7.1 ps on the LVT tree
   * - Clock leaves by threshold
     - +7.1 to +10.6 ps, two interpolator leaves one threshold slower; the tap leaves would have given 13.5 ps but
       took hold at FF to 5.0 ps
   * - SLVT clock tree, with the hold repair at 20 ps
     - +17.2 ps routed against -2.0 ps for the LVT tree with the same hold margin, and +15.0 ps after the recovery
       (sign-off: +15.9 ps)
   * - Data clock gates cut to 19 groups
     - the enables and late launches of the other 161 groups off the paths, and 108.95 mW in sign-off against the goal
       of 110.3 mW
   * - Clones from placed timing
     - 318 clones of 266 registers against 341 of 299 in 1.2
   * - Regions, bounds and pin-side buffers
     - not used

The SLVT tree gives the most, because the 5% derates act on the clock paths that a launch and a capture flop do not
share. The mean arrival at the registers fell from 289.5 to 248.7 ps at SS in sign-off, and the routed slack rose by
19 ps. The tap multiplier leaves that ``flow/lowpower/cts.tcl`` places stay LVT ``BUFx8``, so the flops of a
multiplier are clocked about 10 to 30 ps after the rest of their tap, and a tap's flops spread 19 to 33 ps (``make
fast-clock-spread``); none of the five worst func setup paths at SS in sign-off runs through a tap. The placed cells fill 63.2% of the free rows
at the kept outline, within the specification's 62 +- 2%, since 161 of the data gates are gone.

Release 1.4 with gated SRAM clocks
----------------------------------

Release 1.4 lays the function of 1.3 out afresh with a clock gate in each SRAM wrapper, inside the outline, pins, macro
row, keep-out and M8 and M9 mesh of 1.3, with the settings of 1.3 (``flow/sram_gating.mk`` includes ``flow/fast.mk``).
The placed cells fill 64.0% of the free rows at the kept outline, within the specification's 62 +- 2% (r34).

Macro clocks
~~~~~~~~~~~~

The macros stay off the tree as before, so that the tree builder balances the registers alone and no macro is clocked
ahead of the logic that talks to it. Each macro's gate is taken off the tree with its macro and moved to the macro's
clock pin (``flow/cts.tcl``). After the tree it is fed from the net that fed the macro's own buffer in 1.3, the input of
the leaf buffer whose registers lie nearest, so the gate takes the place of that buffer (``flow/post_cts.tcl``).

The macro clock pin loads 25 fF. The synthesized ``ICGx1_ASAP7_75t_R`` drove it with 0.39 ns of slew at SS, over the
0.32 ns limit, and clocked the macros about 165 ps later than 1.3 did, so hold repair had to delay every macro input
by as much (r33). The layout therefore swaps each gate for ``ICGx4_ASAP7_75t_SL`` as it moves it
(``MACRO_GATE_CELL``). It takes 49 to 55 ps at SS from its clock pin to the macro's, and the macros are clocked
after the registers around them. The gate and its enable shape the macro timing as follows (``make sram-gating-macro-paths``, flow timing at SS and FF on the routed layout of
r34, ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r26 layout)
     - 1.4 (r34 layout)
   * - Macro clock arrival, SS
     - 260.1 to 275.9
     - 244.5 to 255.6
   * - Mean arrival at the port registers, SS
     - 248.7 (sign-off)
     - 231.5
   * - Request registers to macro pins, worst setup, SS
     - 154.3
     - 106.7
   * - Request registers to macro pins, worst hold, FF
     - 18.3
     - 17.0
   * - Macro read data to the read registers, worst setup, SS
     - 292.9
     - 256.9
   * - Gate enable, worst setup at SS and hold at FF
     - none
     - 352.0 and 61.8
   * - Hold buffers ahead of the macro inputs
     - 304
     - 667

The gate makes the macro clock later against its own tree branch, which takes time from the read path into the read
registers and gives it to the request paths, and the macro's setup time grows with the gate's slew. Both kinds of path
keep over 100 ps at SS. The later clock asks for more hold delay at the macro inputs, and the hold repair put about
twice the buffers of 1.3 there, some of them on the write data that all eight banks share. Routing left 14 of those
buffers over the slew limit in one layout, so the recovery stage of 1.4 first moves the driver of any pin over its
limit to a lower threshold in place (``flow/lowpower/slew.tcl``). The timing repairs also keep their buffers in 1.4
(``SKIP_BUFFER_REMOVAL``), since removing them handed their loads to the driving registers and one clone reached 26
loads.

Each gate's enable is the request enable register of its unit, ANDed with the inverse of ``scan_en``, and its test
enable is tied low, so the scan insertion leaves it alone (``flow/scan_swap.tcl``).

Power of the gated SRAM clocks
------------------------------

Release 1.4 clocks each SRAM only in the cycles in which its wrapper's registered ``enable`` is high and ``scan_en`` is
low, through a clock gate in the wrapper. The function at the ports does not change, so the macros are enabled in the
same cycles as in 1.3. The SRAM Liberty charges 2.69 pJ for each clock cycle at the pin, rising and falling edge
together, whether or not the memory is enabled, so on the free clock each macro draws 4.17 mW at 645 ps and the ten
draw 41.7 mW of the 109.1 mW of release 1.3 (r30). Gated, a macro draws 2.69 pJ times its enabled cycles, divided by
the run's cycles times 0.645 ns. Both counts come from the workload run that sign-off uses for power. Its configuration
sets no power window, so you count over the whole run, 174,667 cycles. ``scripts/enabled_cycles.py`` counts them with a counter bound into each wrapper
(r32):

.. list-table::
   :header-rows: 1

   * - Macro
     - Enabled cycles
     - Share
     - Expected (mW)
     - Free clock (mW)
   * - Each snapshot bank
     - 1,280
     - 0.733%
     - 0.031
     - 4.171
   * - Tap store
     - 21
     - 0.012%
     - 0.001
     - 4.171
   * - Update log
     - 512
     - 0.293%
     - 0.012
     - 4.171
   * - All ten
     - 10,773
     - 0.617%
     - 0.257
     - 41.705

The gates save 41.45 mW, which leaves 67.65 mW. Each ``ICGx1`` adds at most 2.2 uW of internal power and 1.7 uW on
its clock pin at 645 ps by its typical Liberty, about 0.04 mW for the ten, so release 1.4 is expected to draw about
67.7 mW against its goal of 80.0 mW. The goal assumed that 70% of the SRAM clock power would go, and the count gives
99.4%. In the gated copy each macro pin saw exactly its enabled edges in the same run. These figures rest on the
abstract SRAM Liberty and are estimates, and the sign-off of the 1.4 layout will be compared with them.

The sign-off of the 1.4 layout (r34) gave 66.64 mW. Its power report charges the ten macro clock pins 0.258 mW,
0.0307 mW for each bank, 0.0005 mW for the tap store and 0.0123 mW for the log, which equals the count above to the
third decimal. The whole block came in 1.0 mW under the expected 67.65 mW, since the new layout's clock network and
logic draw less than those of 1.3.

.. list-table:: Power of release 1.4 on the workload against 1.3, by group, mW (estimates)
   :header-rows: 1

   * - Group
     - 1.3 (r27)
     - 1.4 (r34)
   * - Clock network
     - 8.41
     - 7.90
   * - Registers
     - 25.53
     - 25.26
   * - Logic
     - 18.08
     - 17.93
   * - SRAMs
     - 56.93
     - 15.55
   * - Total
     - 108.95
     - 66.64

Release 1.5 as an ECO on 1.4
----------------------------

Release 1.5 keeps the routed 1.4 layout and every cell in it (``eco/handshake.tcl``). Its change to the reset
indication needs one flop and five gates, which the ECO places in free sites within 1.5 um of the indication register
in the core register block. The flop is clocked from that register's leaf and takes its scan enable, and it is stitched
into the chain right after it, so chain 2 holds 1,679 flops. The gates of the indication and of the arming keep their
places and are rewired, and the indication register keeps its place under its new name. The six new nets and seven
of the eight nets whose pins changed have new wires, no other net's wiring changed, and no cell of 1.4 moved or changed
size (``build/handshake/reports/changes.rpt``, r36).

