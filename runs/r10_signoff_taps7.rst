r10 Whole sign-off at TAPS = 7 with register cloning
====================================================

The layout of r09 (``TAPS = 7``, 203.04 x 137.70 um, hold repaired to 15 ps) gained the cloning stage after the first
placement. Counted with the synthesis buffers taken out, as the resizer sees the nets, 63 registers drove more than 24
loads, up to 64 on the snapshot's bank select. They received 144 clones, placed at the centres of the loads they took,
and the stitching put the clones into the chains. No register qualified on timing alone. The core reset's distribution
register, at 599 loads, is left to the resizer's buffer tree. The whole ``signoff run`` (with ``--record``) on the
routed layout ended::

   PASS  faults       18 of 18 items passed, 831 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coypu_rcb: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup slack, func SS (sign-off)
     - +14.6 ps
     - +12.0 ps
   * - Hold slack, worst at FF (sign-off)
     - +9.1 ps
     - +12.0 ps
   * - Setup slack, shift SS (sign-off)
     - 
     - +533.6 ps
   * - Static drop, VDD and VSS (estimate)
     - 
     - 1.63%, 1.83%
   * - Power on the workload (estimate)
     - 
     - 104.7 mW
   * - Standard cells after routing
     - 82,991
     - 82,945
   * - Flops, of which clones
     - 13,049
     - 13,193, 144
   * - SLVT share
     - 27.5%
     - 22.3%
   * - Worst register fanout (after routing)
     - 22
     - 24
   * - Chain lengths
     - 
     - 1,648 to 1,649

The clones shortened the sample and digit broadcasts of the delta lanes (``u_engine.g_delta[*].u_delta.digit_*``), the
tap ring's head (``u_engine.u_taps.ring``), the step's shift and alignment registers and the snapshot's bank select, and
with that the repair needed fewer SLVT cells (22.3% against 27.5%). The worst hold path at FF moved from the snapshot
banks' write data to a two-flop path inside an interpolator, at +12.0 ps with the capture clock 21 ps late. The hand-off
margins, +10 ps of setup at SS and +8 ps of hold at FF in both modes, are met.

Worst paths of each mode, corner and check, from the sign-off reports (``scripts/worst_paths.py``):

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
     - +203.4
     - 56
     - -382.2
     - 4
     - BUF 40, AND2 16, SDFH 0
   * - func
     - FF
     - setup
     - ``ref_data[12]``
     - ``input_reference[12]$_DFF_P_``
     - +206.3
     - 46
     - -389.7
     - 3
     - BUF 46, SDFH 0
   * - func
     - FF
     - hold
     - ``u_interpolator_0.g_part[0].phase3[15]$_DFF_P_``
     - ``u_interpolator_0.g_part[1].g_row[1].inner[20]$_DFF_P_``
     - +12.0
     - 36
     - +21.4
     - 2
     - SDFH 36
   * - func
     - FF
     - hold
     - ``u_snapshot.request_data[46]$_DFF_P_``
     - ``u_snapshot.u_bank_5.u_ram``
     - +12.1
     - 89
     - +29.9
     - 3
     - SDFH 59, INV 19, fakeram_256 11
   * - func
     - SS
     - setup
     - ``u_equalizer_0.g_tap[3].broadcast_sum[12]$_DFF_P_``
     - ``u_equalizer_0.g_tap[3].common_product[22]$_DFF_P_``
     - +12.0
     - 618
     - -41.9
     - 20
     - FA 160, OR2 86, AND4 77
   * - func
     - SS
     - setup
     - ``u_equalizer_1.g_tap[0].broadcast_i[2]$_DFF_P_``
     - ``u_equalizer_1.g_tap[0].i_product[19]$_DFF_P_``
     - +12.8
     - 612
     - -41.4
     - 19
     - FA 131, AO21 61, XNOR2 56
   * - func
     - SS
     - hold
     - ``u_interpolator_1.g_part[1].phase3_out[0]$_DFF_P_``
     - ``u_interpolator_1.g_part[0].g_row[1].outer[22]$_DFF_P_``
     - +27.1
     - 61
     - +38.4
     - 3
     - SDFH 42, BUF 19
   * - func
     - SS
     - hold
     - ``u_equalizer_0.g_tap[5].product_imag[5]$_DFF_P_``
     - ``u_equalizer_0.g_tap[5].i_product[20]$_DFF_P_``
     - +29.7
     - 63
     - +38.7
     - 2
     - SDFH 63
   * - func
     - TT
     - setup
     - ``ref_strobe``
     - ``input_strobe$_SDFF_PP0_``
     - +166.5
     - 78
     - -394.8
     - 4
     - BUF 56, AND2 22, SDFH 0
   * - func
     - TT
     - setup
     - ``ref_data[5]``
     - ``input_reference[5]$_DFF_P_``
     - +169.3
     - 66
     - -404.7
     - 3
     - BUF 66, SDFH 0
   * - func
     - TT
     - hold
     - ``u_interpolator_1.g_part[1].phase3_out[0]$_DFF_P_``
     - ``u_interpolator_1.g_part[0].g_row[1].outer[22]$_DFF_P_``
     - +19.5
     - 44
     - +27.5
     - 3
     - SDFH 31, BUF 14
   * - func
     - TT
     - hold
     - ``u_equalizer_0.g_tap[5].product_imag[5]$_DFF_P_``
     - ``u_equalizer_0.g_tap[5].i_product[20]$_DFF_P_``
     - +19.7
     - 45
     - +27.3
     - 2
     - SDFH 45
   * - shift
     - FF
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first$_DFF_P_``
     - +604.7
     - 28
     - 
     - 2
     - BUF 27, SDFH 1
   * - shift
     - FF
     - setup
     - ``ring_rst_n``
     - ``u_ring_reset.stage_first$_DFF_P_``
     - +635.8
     - 16
     - 
     - 2
     - BUF 16, SDFH 0
   * - shift
     - FF
     - hold
     - ``u_interpolator_0.g_part[0].phase3[15]$_DFF_P_``
     - ``u_interpolator_0.g_part[1].g_row[1].inner[20]$_DFF_P_``
     - +12.0
     - 36
     - +21.4
     - 2
     - SDFH 36
   * - shift
     - FF
     - hold
     - ``u_snapshot.request_data[46]$_DFF_P_``
     - ``u_snapshot.u_bank_5.u_ram``
     - +12.1
     - 89
     - +29.9
     - 3
     - SDFH 59, INV 19, fakeram_256 11
   * - shift
     - SS
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first$_DFF_P_``
     - +533.6
     - 60
     - 
     - 2
     - BUF 59, SDFH 0
   * - shift
     - SS
     - setup
     - ``ring_rst_n``
     - ``u_ring_reset.stage_first$_DFF_P_``
     - +592.6
     - 34
     - 
     - 2
     - BUF 34, SDFH 0
   * - shift
     - SS
     - hold
     - ``u_interpolator_1.g_part[1].phase3_out[0]$_DFF_P_``
     - ``u_interpolator_1.g_part[0].g_row[1].outer[22]$_DFF_P_``
     - +27.1
     - 61
     - +38.4
     - 3
     - SDFH 42, BUF 19
   * - shift
     - SS
     - hold
     - ``u_equalizer_0.g_tap[5].product_imag[5]$_DFF_P_``
     - ``u_equalizer_0.g_tap[5].i_product[20]$_DFF_P_``
     - +29.7
     - 63
     - +38.7
     - 2
     - SDFH 63
   * - shift
     - TT
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first$_DFF_P_``
     - +580.8
     - 40
     - 
     - 2
     - BUF 40, SDFH 0
   * - shift
     - TT
     - setup
     - ``ring_rst_n``
     - ``u_ring_reset.stage_first$_DFF_P_``
     - +620.0
     - 23
     - 
     - 2
     - BUF 23, SDFH 0
   * - shift
     - TT
     - hold
     - ``u_interpolator_1.g_part[1].phase3_out[0]$_DFF_P_``
     - ``u_interpolator_1.g_part[0].g_row[1].outer[22]$_DFF_P_``
     - +19.5
     - 44
     - +27.5
     - 3
     - SDFH 31, BUF 14
   * - shift
     - TT
     - hold
     - ``u_equalizer_0.g_tap[5].product_imag[5]$_DFF_P_``
     - ``u_equalizer_0.g_tap[5].i_product[20]$_DFF_P_``
     - +19.7
     - 45
     - +27.3
     - 2
     - SDFH 45

The func setup paths at SS run through the equalizer's product adders and the interpolators' coefficient adders, about
600 ps of data of which most sits in full adders and majority cells, with a capture clock about 40 ps early. The input
ports lead the func FF and TT setup lists only because every core path has more slack there. In shift the reset inputs
lead, at over 500 ps.

The cloning stage's timing, read before the pins are placed, gives a worst register slack of -367.7 ps, far from the
routed figure, so its timing rule selects little. The RTL check of sign-off needs the cloned registers listed
(``signoff/coypu_rcb.clones.toml``), because it starts each clone in its own random state. The faults check planted all 18
review faults, and the mutants that survive are the five listed in ``doc/verification.rst``.
