r34 Release 1.4: sign-off of the gated SRAM clocks
==================================================

``signoff run signoff/coypu_rcb_sram_gating.toml -j 8 --record`` ran on the layout of r33's attempt 7 (DEF 6c8b31a8,
``eco/release_1.4.md5``) from 16:00 to 16:38 and ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       8 of 8 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  faults       23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS coypu_rcb_sram_gating: 31 passed; not applicable: antenna, levels, record

Record was not applicable because this run wrote the configuration's first rows into ``runs/signoff.csv``. Lock passed
in the work tree. The testbench, model, cases and planted faults are those of 1.3.1, unchanged, and every bench run on
the RTL and on both netlists passed, so the gated clocks change nothing at the ports. The equivalence proofs of the own
checks (``make sram_gating-equiv``) gave EQUIVALENT with exit 0 for the synthesized netlist and for the routed one with
its scan chains held off. The unit bench of the gated wrappers passed its six cases, and each planted gate fault failed
it (``make sram-gating-gate-bench sram-gating-gate-bench-fault``).

The scan shift check of the own checks first failed on the 1.4 netlist, since it held every clock gate to be open
in shift and the macro gates are closed by design. It now tells a gate that clocks SRAM pins alone from the register
gates and holds it to be closed: its test enable tied low and its enable driven by a cell that reads ``scan_en``. It
then passed, and on a copy of the routed netlist with one bank gate's test enable on ``scan_en`` it failed:

.. code-block:: text

   scan: 118 clock gates, 10 of them on SRAM clocks, 0 not held as they must be
   SCAN PASS: 8 chains of 1677 to 1678 flops shift the pattern in simulation

   scan: 118 clock gates, 10 of them on SRAM clocks, 1 not held as they must be
     macro clock gate u_snapshot.u_bank_0.u_macro_gate.u_cell is not held closed by scan_en
   SCAN FAIL: 1 faults

The clock gating checks of the ten macro gates, the setup and hold of each gate's enable against its clock, hold in
both modes at both corners (``make sram-gating-macro-paths``, flow timing on the routed layout, worst of the ten, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - func
     - +352.0
     - +130.4
     - +485.5
     - +61.8
   * - shift
     - +4383.5
     - +130.4
     - +4676.6
     - +61.8

The floorplan check missed in the same way, on the first CI run of the 1.4 flow: it counted the macro gates among the
enables that ``scan_en`` must reach. It now holds each of them to be closed, with its test enable tied low and
``scan_en`` reaching the cell that drives its enable, and reports them apart. On the 1.4 layout, and on a copy of the
placed DEF with one gate's test enable taken off its tie:

.. code-block:: text

   check_floorplan: ok    scan_en reaches 13531 of 13531 scan and clock-gate enables
   check_floorplan: ok    scan_en holds 10 of 10 SRAM clock gates closed

   check_floorplan: MISS  scan_en holds 9 of 10 SRAM clock gates closed, not u_snapshot.u_bank_0.u_macro_gate.u_cell

With both checks changed, ``make sram_gating-checks`` passed on the layout: the early sign-off, the floorplan of the
placed and routed layout, the flow results in both modes, the clone list, the scan shift of all eight chains, the cell
mix and fanout, both equivalence proofs and the DEF against ``eco/release_1.4.md5``.

Worst paths
-----------

The worst path of each mode, corner and check (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Data (ps)
     - Skew (ps)
     - Cells
     - Most delay in (ps)
   * - func
     - FF
     - setup
     - ``ref_strobe``
     - ``input_strobe$_SDFF_PP0_``
     - +187.3
     - 60
     - -362.6
     - 4
     - BUF 35, AND2 25, SDFH 0
   * - func
     - FF
     - hold
     - ``ref_data[7]``
     - ``input_reference[7]$_DFF_P_``
     - +12.2
     - 45
     - +17.3
     - 3
     - BUF 45, SDFH 0
   * - func
     - SS
     - setup
     - ``u_equalizer_1.out_q[0]$_DFF_P_``
     - ``u_interpolator_1.g_part[1].pair[1][0][10]$_DFF_P_``
     - +12.4
     - 575
     - -31.3
     - 15
     - FA 239, INV 93, SDFH 88
   * - func
     - SS
     - hold
     - ``u_equalizer_1.g_tap[3].broadcast_sum[11]$_DFF_P_``
     - ``u_equalizer_1.g_tap[5].product_real[1]$_DFF_P_``
     - +39.4
     - 56
     - +7.9
     - 2
     - SDFH 56
   * - func
     - TT
     - setup
     - ``ref_strobe``
     - ``input_strobe$_SDFF_PP0_``
     - +155.7
     - 84
     - -367.8
     - 4
     - BUF 50, AND2 34, SDFH 0
   * - func
     - TT
     - hold
     - ``u_interpolator_0.history_i[8][0]$_DFF_P_``
     - ``u_interpolator_0.g_part[0].pair[1][1][2]$_DFF_P_``
     - +26.5
     - 45
     - +24.7
     - 2
     - SDFH 45
   * - shift
     - FF
     - setup
     - ``ring_rst_n``
     - ``u_ring_reset.stage_first$_DFF_P_``
     - +590.3
     - 28
     - 
     - 2
     - BUF 19, SDFH 9
   * - shift
     - FF
     - hold
     - ``ref_data[7]``
     - ``input_reference[7]$_DFF_P_``
     - +12.2
     - 45
     - +17.3
     - 3
     - BUF 45, SDFH 0
   * - shift
     - SS
     - setup
     - ``ring_rst_n``
     - ``u_ring_reset.stage_first$_DFF_P_``
     - +533.7
     - 56
     - 
     - 2
     - BUF 46, SDFH 10
   * - shift
     - SS
     - hold
     - ``u_equalizer_1.g_tap[3].broadcast_sum[11]$_DFF_P_``
     - ``u_equalizer_1.g_tap[5].product_real[1]$_DFF_P_``
     - +39.4
     - 56
     - +7.9
     - 2
     - SDFH 56
   * - shift
     - TT
     - setup
     - ``ring_rst_n``
     - ``u_ring_reset.stage_first$_DFF_P_``
     - +572.6
     - 38
     - 
     - 2
     - BUF 29, SDFH 9
   * - shift
     - TT
     - hold
     - ``u_interpolator_0.history_i[8][0]$_DFF_P_``
     - ``u_interpolator_0.g_part[0].pair[1][1][2]$_DFF_P_``
     - +26.5
     - 45
     - +24.7
     - 2
     - SDFH 45

Before and after
----------------

Sign-off's figures against the 1.3 layout signed off at its release (r26, with r27's power by group) and with the
fixed testbench (r30). Power
is on the workload at 645 ps. The power groups come from the flow's power report with sign-off's parasitics and
activity (``make sram_gating-power``, and r27 for 1.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (1.3)
     - r30 (1.3.1)
     - r34 (1.4)
   * - Setup, func SS (ps)
     - +15.9
     - +15.9
     - +12.4
   * - Hold, FF, both modes (ps)
     - +16.0
     - +16.0
     - +12.2
   * - Power (mW)
     - 108.95
     - 109.1
     - 66.64
   * - Clock network (mW)
     - 8.41
     - 
     - 7.90
   * - Registers (mW)
     - 25.53
     - 
     - 25.26
   * - Logic (mW)
     - 18.08
     - 
     - 17.93
   * - SRAMs (mW)
     - 56.93
     - 
     - 15.55
   * - IR drop, VDD and VSS
     - 1.69% and 1.90%
     - 1.69% and 1.91%
     - 1.67% and 1.53%
   * - Mean clock arrival at the registers, SS (ps)
     - 248.7
     - 248.7
     - 219.0
   * - Placed cells
     - 86,289
     - 86,289
     - 88,225
   * - SLVT share
     - 17.6%
     - 17.6%
     - 16.6%
   * - Clones
     - 318 of 266 registers
     - 318 of 266 registers
     - 355 of 276 registers
   * - Lines, branches covered
     - not measured, three bench runs failed
     - 98.99%, 97.53%
     - 98.99%, 97.53%
   * - Mutants caught, all and control
     - not measured
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Memory by memory
----------------

The SRAMs' 15.55 mW are 0.26 mW of clock pin energy, 1.29 mW of leakage from their Liberty and the specification's
14.0 mW of macro estimates, which sign-off adds on top. The clock pin energy of each macro, from the power report,
against the figure that r32 expected from the enabled cycles:

.. list-table::
   :header-rows: 1

   * - Macro
     - Enabled share (r32)
     - Expected (mW)
     - Sign-off (mW)
     - Free clock, 1.3 (mW)
     - Saving (mW)
   * - Each snapshot bank
     - 0.733%
     - 0.031
     - 0.0307
     - 4.171
     - 4.140
   * - Tap store
     - 0.012%
     - 0.001
     - 0.0005
     - 4.171
     - 4.170
   * - Update log
     - 0.293%
     - 0.012
     - 0.0123
     - 4.171
     - 4.159
   * - All ten
     - 0.617%
     - 0.257
     - 0.258
     - 41.705
     - 41.447

Sign-off's power run annotated the workload activity on 335,736 pins and listed none as unannotated. Each macro clock
pin carries the gated rate: 2.27e7 transitions a second at each bank (1,280 enabled cycles in the 112.66 us run, two
edges each), 3.73e5 at the tap store and 9.09e6 at the log, against 3.10e9 at ``clk``. The clock pins draw what the
enabled cycles predict, to the third decimal. The whole block draws 66.64 mW against
the 67.65 mW that r32 expected from 1.3's 109.1 mW. The rest of the difference lies in the new layout: 0.51 mW less in
the clock network, where the tree no longer drives the macro clock pins on every edge, and 0.42 mW less in registers
and logic. The ten ``ICGx4_ASAP7_75t_SL`` gates draw 0.013 mW.

What was not checked
--------------------

Power and IR drop rest on the SRAMs' typical-only Liberty and the specification's macro estimates, and are estimates.
The activity comes from a simulation without cell delays, so glitch power is left out. No run covers the edges between
the end of a scan shift and the moment a core reset takes hold in the whole core (DR-26).
