Integration notes
=================

COYPU-RCB is delivered as one flat hard macro. The digitizer ASIC places four instances, one per input channel, and joins
their register rings in a daisy chain. This page lists what you need to place, connect and time an instance at the top
level. The ports are described in :doc:`interface` and the physical plan in :doc:`floorplan`.

Views
-----

``make views`` builds the hand-off views of release 1.0 from its routed database into ``build/coypu_rcb/views/``,
``make overrange-views`` those of release 1.1 from the ECO'd database into ``build/overrange/views/``, ``make
lowpower-views`` those of release 1.2 into ``build/lowpower/views/``, ``make fast-views`` those of release 1.3
into ``build/fast/views/``, ``make sram_gating-views`` those of release 1.4 into ``build/sram_gating/views/``, and
``make handshake-views`` those of release 1.5 into ``build/handshake/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``coypu_rcb.gds``, a copy of the final GDS
   * - Abstract
     - ``coypu_rcb.lef``
   * - Timing, slow corner (SS, 0.63 V, 100 C)
     - ``coypu_rcb_ss.lib`` (1.0, func), ``coypu_rcb_func_ss.lib`` and ``coypu_rcb_shift_ss.lib`` (1.1 to 1.5)
   * - Timing, fast corner (FF)
     - ``coypu_rcb_ff.lib`` (1.0, func), ``coypu_rcb_func_ff.lib`` and ``coypu_rcb_shift_ff.lib`` (1.1 to 1.5)
   * - Netlist
     - ``coypu_rcb.v``
   * - Parasitics
     - ``coypu_rcb.spef``, from the kit's one set of extraction rules
   * - Constraints
     - ``coypu_rcb_func.sdc``, ``coypu_rcb_shift.sdc``

Each timing view is written in a session that has only its own corner loaded, from the func constraints without the input
driving cells, so that the fast view carries the fast clock-to-output delays and no arc counts a driver. Its second comment
line gives the mean clock arrival at the registers from each clock pin. The timing views of 1.0 hold the func mode only,
and those of 1.1 have a view of each mode at each corner, so that you can time the scan chains through the block. The SRAM
models are typical only and are derated by 10% at every corner, so figures that rest on them are estimates.

The constraints in ``constraints/`` find the register nearest the mean clock arrival on the routed tree by procedures of
the sign-off installation. The delivered constraints need none of them: they name that register as ``-reference_pin``,
chosen with both corners loaded, and propagate the clocks. ``make views`` reads each delivered file in a fresh session with
the delivered netlist and parasitics. The view fails on any warning or error while the file is read, such as a name that
matches nothing, and on any worst slack at SS or FF that differs from that of the source constraints on the layout.

The abstract and the timing views are also kept under version control, those of 1.0 in ``views/``, those of 1.1 in
``views/overrange/``, those of 1.2 in ``views/lowpower/``, those of 1.3 in ``views/fast/``, those of 1.4 in
``views/sram_gating/`` and those of 1.5 in ``views/handshake/``. ``make views-update`` and the ``-views-update`` target
of each release copy them there from the build, and sign-off compares a clean rebuild with them, so run them whenever a
layout changes.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 is the 1.0 layout with the overrange flags added by an ECO, so what you placed and wired for 1.0 stays valid.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - Pins and abstract
     - None. The 1.1 LEF equals that of 1.0 line for line but for its first comment line, and the die, pin shapes and
       pin order are held by sign-off's frozen check
   * - Registers
     - ``STATUS`` bits 6 to 9 carry ``OUT_CLIPPED``, ``EQ_CLIPPED``, ``INTERP_CLIPPED`` and ``TAP_CLIPPED``, which read as
       zero in 1.0 (see :doc:`interface`). Firmware that writes ``STATUS`` with these bits set now clears the flags
   * - Timing views
     - A view of the shift mode at each corner is new. The func views keep every pin and arc of 1.0, and their values
       moved by a few ps, because 21 new flops hang on leaves of the clock tree
   * - Netlist and layout
     - 496 standard cells added (83,441 placed in all), none of the 1.0 cells moved or resized, and the eight scan chains
       now hold 1,649 to 1,662 flops, so the scan patterns of 1.0 do not apply to 1.1
   * - Power
     - 104.9 mW on the workload against 104.7 mW (estimates)

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 has the function of 1.1, laid out afresh inside the same outline and pins, so it replaces 1.1 at the top
level without a change to your floorplan or wiring.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - Pins and abstract
     - None. The 1.2 LEF equals that of 1.1 line for line but for its first comment line, and sign-off's frozen check
       holds the die, pin shapes, pin order, ports and the M8 and M9 mesh to the routed 1.1 layout
   * - Registers and function
     - None. The RTL, testbench and cases are those of 1.1
   * - Timing views
     - Same pins and arcs as 1.1, with new values, because the clock tree, placement, clock gates and sizes are new.
       The views' second comment line gives the mean clock arrival at the registers of ``clk`` as 281.9 ps at SS and
       162.1 ps at FF, against 277.0 ps at SS for 1.1 (sign-off's own figure at SS: 289.5 ps against 286.7 ps), so
       balance your tree to the insertion delay of the 1.2 views again
   * - Netlist and layout
     - A new netlist and placement, 88,660 standard cells placed against 83,441, with 341 register clones, 180 clock
       gates driven by their registers' own data, and 14.6% of the cells in SLVT
   * - Scan
     - Eight chains of 1,676 to 1,677 flops in a new order, so the scan patterns of 1.1 do not apply to 1.2 and new
       patterns are needed. The new clock gates open on ``scan_en``, as those of the RTL do, so every flop shifts
   * - Power
     - 97.2 mW on the workload against 104.9 mW (estimates, r21 and r15), 7.7 mW less for each of the four
       instances: clock network 6.96 against 8.15 mW, registers 18.86 against 24.97 mW, logic 16.43 against 16.85 mW,
       SRAMs 54.97 mW in both

Changes from release 1.4 to 1.5
-------------------------------

Release 1.5 is the routed 1.4 layout with a four-phase reset indication between the core and its ring node, added by
an ECO of six cells. The ports, pins, abstract, function at the data ports and port budgets are those of 1.4, so it
takes the place of 1.4 at the top level with new timing views.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - Core reset indication
     - Releases 1.0 to 1.4 clear the indication on any high acknowledge. A second core reset that ends while the node
       still acknowledges the first one's indication, up to about six ``ring_clk`` cycles after the first reset, is
       then cleared at once. A write whose header the node took before that reset can be performed after it and
       answered OK, or performed and answered RESET, and a reset shorter than three edges can leave the register port
       without answers until a ring reset. With those releases, start a core reset only after a register access has
       been answered OK since the last one, or at least eight ``ring_clk`` cycles after it ends. Release 1.5 handles
       any sequence of core resets that each last at least three ``clk`` edges (see "Core reset alone" in
       :doc:`specification`)
   * - RESET answers
     - A request that reaches the node less than eight ``ring_clk`` cycles after the core leaves its last reset may
       still be answered RESET, as in 1.4. Any later one is performed
   * - Power
     - 66.64 mW on the workload, as for 1.4 (estimate, r36): clock network 7.90 mW, registers 25.26 mW, logic
       17.93 mW and SRAMs 15.55 mW. IR drop 1.67% on VDD and 1.53% on VSS
   * - Timing views
     - ``views/handshake/``, with the pins and arcs of 1.4 and values that differ from those of 1.4 by at most
       0.1 ps at the ports (``make handshake-port-timing``, r36). The mean clock arrival at the registers is that of
       1.4, 214.8 ps at SS and 135.7 ps at FF
   * - Pins and abstract
     - None. The 1.5 LEF equals that of 1.4 but for its first comment line, and sign-off's frozen check holds the die,
       pin shapes, pin order, ports, placement, clock tree and the M8 and M9 mesh to the routed 1.4 layout, but for the
       new flop and the renamed register
   * - Netlist and layout
     - The 1.4 layout with one flop and five gates beside the reset indication register, which is renamed
       ``u_registers.reset_indication$_DFFE_PP_`` since it lost its synchronous reset. No cell of 1.4 moved or changed
       size
   * - Scan
     - The new flop stands in chain 2 right after the indication register, so chain 2 holds 1,679 flops and its output
       is now the inverse of its input. The other seven chains are those of 1.4, and patterns need changing for chain 2
       alone

Changes from release 1.3 to 1.4
-------------------------------

Release 1.4 is release 1.3 with each SRAM clocked only in the cycles in which it is enabled. The ports, the function,
the latency and the port budgets are those of 1.3, cycle for cycle, and the outline, pins and M8 and M9 mesh are
unchanged, so it takes the place of 1.3 at the top level with new power and timing views.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - Power
     - 66.64 mW on the workload against 109.1 mW for 1.3.1 (estimates, r34 and r30). The ten macro clock pins draw
       0.26 mW against 41.7 mW, since each memory is enabled in under 1% of the workload's cycles. The clock network
       takes 7.90 mW, the registers 25.26 mW, the logic 17.93 mW and the SRAMs 15.55 mW, of which 14.0 mW are the
       specification's macro estimates
   * - IR drop
     - 1.67% on VDD and 1.53% on VSS with ideal supplies on the M9 pins (r34), which leaves 1.33% and 1.47% of the 3%
       for the top level's grid, against 1.31% and 1.09% with 1.3
   * - Macro clocks
     - Each macro is clocked through a clock gate beside its clock pin, which passes only the edges at which the macro
       is enabled. The macros are clocked 245 to 256 ps after ``clk`` at SS, after the mean arrival at the registers.
       The macros are inside the block, so the top level sees no new clock or pin
   * - Timing views
     - ``views/sram_gating/``, a view of each mode at SS and FF with the pins and arcs of 1.3 and new values. The mean
       clock arrival at the registers is 214.8 ps at SS and 135.7 ps at FF in the views, against 244.6 and 153.3 ps for
       1.3 (sign-off at SS: 219.0 ps against 248.7 ps). Balance your tree to the insertion delay of the 1.4 views
   * - Pins and abstract
     - None. The 1.4 LEF equals that of 1.3 but for its first comment line, and sign-off's frozen check holds the die,
       pin shapes, pin order, ports and the M8 and M9 mesh to the routed 1.3 layout
   * - Netlist and layout
     - A new placement of a new netlist: 75,555 cells synthesized, 88,225 placed, 355 clones of 276 registers, and
       16.6% of the cells in SLVT
   * - Scan
     - Eight chains of 1,677 to 1,678 flops in a new order, so new patterns are needed
   * - Memory contents in scan
     - ``scan_en`` holds every macro's clock off, so a shift keeps every word. The first edge after a shift and each
       capture edge clock a macro whose shifted request enable is 1, so the contents are undefined after a scan test.
       To keep them, hold ``rst_n`` low and make the last shift load 0 into the macro request enables, the log's two
       request sources and the core reset synchronizer (see "Macro clock gates" in :doc:`specification`). In 1.3 a
       shift itself could write any word

The port timing of 1.4 at 645 ps, read as for 1.0 below from the 1.4 views and the sign-off run of r34 (``make
sram-gating-port-timing``), in ps:

================  =====  =======  ===========  ==========  ============  ===========  ==========  ============
Ports             Check  Pin, fF  Liberty, SS  Margin, SS  Sign-off, SS  Liberty, FF  Margin, FF  Sign-off, FF
================  =====  =======  ===========  ==========  ============  ===========  ==========  ============
Subband inputs    setup  0.9      -31.6        171.8       155.8         -43.5        262.7       256.1
Subband inputs    hold   0.9      135.5        71.3        50.3          100.2        27.6        12.6
Reference inputs  setup  0.9      -34.6        104.8       92.7          -43.7        192.9       187.3
Reference inputs  hold   0.9      138.9        67.9        48.6          101.0        26.8        12.2
Sample outputs    setup  1.0      431.3        103.5       101.1         235.5        220.3       220.0
Sample outputs    hold   1.0      363.7        140.9       136.9         208.0        64.3        63.2
Ring inputs       setup  1.7      588.9        4299.7      4306.9        262.3        4657.6      4662.0
Ring inputs       hold   1.7      13.1         70.3        61.1          22.0         30.1        22.8
Ring outputs      setup  0.7      384.3        4687.0      4682.4        188.3        4851.8      4849.7
Ring outputs      hold   0.7      316.3        217.0       202.8         169.2        101.2       93.5
================  =====  =======  ===========  ==========  ============  ===========  ==========  ============

========  =========  ============  ========  =========  ============  ========
Clock     Least, SS  Greatest, SS  Mean, SS  Least, FF  Greatest, FF  Mean, FF
========  =========  ============  ========  =========  ============  ========
clk       196.7      242.1         214.8     122.3      152.8         135.7
ring_clk  84.8       94.2          91.3      56.5       62.1          60.1
========  =========  ============  ========  =========  ============  ========

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 signed off. Its layout, netlist, scan order and every view are those of 1.3, the routed DEF
is held to the same sum (``eco/release_1.3.md5``), and the files in ``views/fast/`` are unchanged. Only the testbench
changed, in how it places ring traffic against the core clock, so nothing at the top level changes when you move from
1.3 to 1.3.1.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 is the 1.55 GHz speed grade: the function of 1.1 and 1.2, closed with ``clk`` at 645 ps inside the same
outline and pins, so it takes the place of 1.2 at the top level with a new clock and new timing views.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - Clock
     - ``clk`` at 645 ps (1.55 GHz) in func, against 678 ps. The shift mode and ``ring_clk`` are unchanged, and the
       bound on the reset pins is 645 ps in both modes. The port budgets stay 270, 340 and 305 ps, so they take a
       larger share of the period
   * - Pins and abstract
     - None. The 1.3 LEF equals that of 1.2 line for line but for its first comment line, and sign-off's frozen check
       holds the die, pin shapes, pin order, ports and the M8 and M9 mesh to the routed 1.2 layout
   * - Registers and function
     - None. The RTL is that of 1.1, cycle for cycle, with a latency of 14 cycles
   * - Timing views
     - ``views/fast/``, a view of each mode at SS and FF, with the pins and arcs of 1.2 and new values. The clock tree
       is built of SLVT buffers, so the views give the mean clock arrival at the registers of ``clk`` as 240.0 ps at SS
       and 149.6 ps at FF, against 281.9 and 162.1 ps for 1.2 (sign-off at SS: 248.7 ps against 289.5 ps). Balance
       your tree to the insertion delay of the 1.3 views
   * - Netlist and layout
     - A new placement of the 1.2 netlist: 86,289 standard cells placed, 318 clones of 266 registers, 19 of the 180
       data clock gates of 1.2 (over 346 flops), and 17.6% of the cells in SLVT
   * - Scan
     - Eight chains of 1,673 to 1,674 flops in a new order, so new patterns are needed
   * - Power
     - 108.95 mW on the workload against 97.2 mW for 1.2 and 104.9 mW for 1.1 at 678 ps (estimates, r26). Per
       cycle that is 70.3 pJ against 65.9 pJ for 1.2 and 71.1 pJ for 1.1. The clock network takes 8.41 mW,
       the registers 25.53 mW, the logic 18.08 mW and the SRAMs 56.93 mW
   * - IR drop
     - 1.69% on VDD and 1.90% on VSS with ideal supplies on the M9 pins (r26), which leaves 1.31% and 1.10% for the top
       level's grid

The port timing of 1.3 at 645 ps, read as for 1.0 below from the 1.3 views and the sign-off run of r26 (``make
fast-port-timing``), in ps:

================  =====  =======  ===========  ==========  ============  ===========  ==========  ============
Ports             Check  Pin, fF  Liberty, SS  Margin, SS  Sign-off, SS  Liberty, FF  Margin, FF  Sign-off, FF
================  =====  =======  ===========  ==========  ============  ===========  ==========  ============
Subband inputs    setup  0.9      -31.4        141.8       126.7         -46.3        248.1       241.9
Subband inputs    hold   0.9      160.1        76.5        60.1          114.7        30.6        17.9
Reference inputs  setup  0.8      -30.9        71.4        56.0          -45.2        176.9       169.8
Reference inputs  hold   0.8      151.3        85.3        69.2          111.9        33.4        20.6
Sample outputs    setup  0.7      441.5        123.1       118.7         242.7        230.6       228.8
Sample outputs    hold   0.7      387.1        134.5       131.2         221.5        60.2        59.5
Ring inputs       setup  1.8      537.1        4367.7      4380.5        245.0        4685.3      4693.1
Ring inputs       hold   1.8      -6.8         74.0        63.1          8.5          33.2        24.7
Ring outputs      setup  0.6      349.5        4705.8      4697.1        169.6        4860.1      4856.1
Ring outputs      hold   0.6      280.5        197.3       185.2         149.0        91.3        85.6
================  =====  =======  ===========  ==========  ============  ===========  ==========  ============

========  =========  ============  ========  =========  ============  ========
Clock     Least, SS  Greatest, SS  Mean, SS  Least, FF  Greatest, FF  Mean, FF
========  =========  ============  ========  =========  ============  ========
clk       225.1      275.8         244.6     140.2      172.9         153.3
ring_clk  70.5       78.0          75.2      46.5       51.7          49.7
========  =========  ============  ========  =========  ============  ========

Placement
---------

Abut the west edge to the downconverters' outputs and the east edge to the acquisition-memory writer. The ring, clock,
reset and scan pins are on the south edge. The thermal and process monitor of the chip goes over the block's 20 x 20 um
keep-out, which holds no cells and no wires below M5. You may route over the block on M8 and above only where you keep to
the block's supply straps, and nothing of yours may go below M5 over the keep-out.

Power
-----

VDD and VSS are pins on the M9 straps of the block's mesh. Feed every M9 strap from the top-level grid. The static IR-drop
limit of 3% of the supply is shared between the levels, because their drops add. With ideal supplies on its M9 pins the
block drops 1.63% on VDD and 1.83% on VSS in releases 1.0 and 1.1 (r10, an estimate on the SRAMs' stated powers), so
the top level's grid may add at most 1.37% and 1.17% at the block's pins. Release 1.2 drops 1.46% and 1.88% (r21), which
leaves 1.12% on VSS for the top level's grid, and release 1.3 drops 1.69% and 1.90% (r26), which leaves 1.31% on VDD
and 1.10% on VSS.

Clocks and resets
-----------------

``clk`` runs in func at 1.475 GHz (678 ps) in releases 1.0 to 1.2 and at 1.55 GHz (645 ps) in releases 1.3 and later,
and at 100 MHz in shift. ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk`` in func. In shift the tester drives
both clocks in phase. The port budgets count from the mean clock arrival at the port registers, so the top must balance
its clock to the block's insertion delay, which the timing views give.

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

Sign-off is the worst slack of the same ports in the sign-off timing. Pin is the greatest pin capacitance of the group,
which your driver sees on an input. All figures are in ps, from the views and the sign-off run of r10. ``make port-
timing`` prints both tables from the built views and the last sign-off run, whose ``timing`` folder ``SIGNOFF_TIMING``
names.

================  =====  =======  ===========  ==========  ============  ===========  ==========  ============
Ports             Check  Pin, fF  Liberty, SS  Margin, SS  Sign-off, SS  Liberty, FF  Margin, FF  Sign-off, FF
================  =====  =======  ===========  ==========  ============  ===========  ==========  ============
Subband inputs    setup  12.7     -70.7        176.3       127.3         -63.3        285.1       263.7
Subband inputs    hold   12.7     233.0        41.4        44.0          137.7        20.6        16.1
Reference inputs  setup  16.9     -120.3       155.9       95.0          -76.7        228.5       203.4
Reference inputs  hold   16.9     236.4        38.0        54.1          142.5        15.8        19.9
Sample outputs    setup  1.7      490.6        144.7       141.9         260.7        258.6       257.1
Sample outputs    hold   1.7      432.7        142.3       139.0         237.7        63.4        62.3
Ring inputs       setup  10.3     558.0        4301.3      4302.4        252.6        4655.4      4657.5
Ring inputs       hold   10.3     72.1         40.5        55.6          47.2         16.8        21.4
Ring outputs      setup  11.0     369.5        4731.1      4724.4        185.9        4866.2      4862.7
Ring outputs      hold   11.0     277.7        149.0       142.3         148.6        68.6        65.3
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
clk       267.0      308.1         282.4     156.5      178.3         166.3
ring_clk  113.7      124.9         120.7     68.0       74.9          72.0
========  =========  ============  ========  =========  ============  ========

In shift mode every data port has a budget of half the 100 MHz period, and sign-off times them there. Only the timing
views of 1.1 cover that mode.

Hand-off margins
----------------

The chip times the four instances flat, and hold inside a block reads a few ps worse there than alone. The block is
therefore handed off with at least +10 ps of setup at SS and +8 ps of hold at FF in its own sign-off, in both modes. The
layout of r10 (1.0) has +12.0 ps of setup at SS and +12.0 ps of hold at FF in func and in shift, and the ECO'd layout of
release 1.1 has +12.0 ps and +12.2 ps. Release 1.3 has +15.9 ps of setup at SS in func and +16.0 ps of hold at FF in
both modes at 645 ps (r26).

Register ring
-------------

Connect ``ring_out_valid`` and ``ring_out_data`` of each instance to ``ring_in_valid`` and ``ring_in_data`` of the next, the
first instance's inputs to the ring master and the last instance's outputs back to it. Each node adds one ``ring_clk`` cycle.
The master addresses instance ``n`` (0 first) with hop count ``n`` and must keep to one outstanding request on the whole ring.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Their lengths are in the run table. Hold ``scan_en`` low in func.
The chains are stitched by location, so their order is not fixed between releases.
