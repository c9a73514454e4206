r08 TAPS = 7 in the new outline
===============================

The first layout of the frozen RTL at ``TAPS = 7``: the step stage change (DR-18), the 203.04 x 137.70 um outline of r07,
and the flow's settings of r05 unchanged. It ran to GDS in about 11 minutes at 8 threads, and the sign-off command's slack,
electrical and clocks checks ran on it (``--only``, not a whole run).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (``TAPS = 6``)
     - r08 (``TAPS = 7``)
   * - Setup slack, func SS (sign-off)
     - +9.3 ps
     - +13.6 ps
   * - Hold slack, worst at FF (sign-off)
     - +4.0 ps
     - +9.2 ps
   * - Setup slack, func slow, on the flow's parasitics (own check)
     - -32.1 ps
     - +7.4 ps
   * - Hold slack, func fast, on the flow's parasitics (own check)
     - +5.7 ps
     - +6.4 ps
   * - Standard cells after routing
     - 74,437
     - 82,317
   * - SLVT share
     - 28.1%
     - 27.7%
   * - Worst register fanout
     - 24
     - 22

The step stage no longer shows among the worst paths: the carry-save reference rows removed the 53-bit add that read
-32.1 ps on the flow's parasitics, so the pending row ``flow_setup_slack_func_slow_ps`` was dropped. The worst setup
paths now run through the interpolators' coefficient adders, 600 ps of data with most of it in full adders and majority
cells, and a clock that reaches the capture flop 35 to 40 ps early. The worst hold paths are two-cell paths between
neighbouring equalizer and interpolator registers, where the capture clock arrives 17 to 20 ps late.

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
     - ``ref_data[6]``
     - ``input_reference[6]$_DFF_P_``
     - +205.9
     - 61
     - -375.2
     - 4
     - BUF 61, SDFH 0
   * - func
     - FF
     - hold
     - ``u_equalizer_1.g_tap[4].broadcast_q[4]$_DFF_P_``
     - ``u_equalizer_1.g_tap[6].shadow_real[0]$_SDFF_PP0_``
     - +9.2
     - 25
     - +17.3
     - 2
     - SDFH 24
   * - func
     - SS
     - setup
     - ``u_interpolator_1.g_part[1].pair[0][3][0]$_DFF_P_``
     - ``u_interpolator_1.g_part[1].g_row[0].inner[27]$_DFF_P_``
     - +13.6
     - 600
     - -40.5
     - 28
     - FA 105, MAJ 54, OA21 53
   * - func
     - SS
     - hold
     - ``u_equalizer_0.g_tap[0].broadcast_sum[10]$_DFF_P_``
     - ``u_equalizer_0.g_tap[1].product_imag[24]$_DFF_P_``
     - +22.0
     - 43
     - +38.0
     - 2
     - SDFH 43
   * - func
     - TT
     - setup
     - ``ref_data[6]``
     - ``input_reference[6]$_DFF_P_``
     - +166.7
     - 83
     - -388.6
     - 4
     - BUF 83, SDFH 0
   * - func
     - TT
     - hold
     - ``u_interpolator_0.g_part[0].g_row[1].inner[6]$_DFF_P_``
     - ``u_interpolator_0.g_part[0].g_row[0].outer[14]$_DFF_P_``
     - +14.3
     - 35
     - +24.0
     - 2
     - SDFH 35
   * - shift
     - FF
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first$_DFF_P_``
     - +623.8
     - 20
     - 
     - 2
     - BUF 20, SDFH 0
   * - shift
     - FF
     - hold
     - ``u_equalizer_1.g_tap[4].broadcast_q[4]$_DFF_P_``
     - ``u_equalizer_1.g_tap[6].shadow_real[0]$_SDFF_PP0_``
     - +9.2
     - 25
     - +17.3
     - 2
     - SDFH 24
   * - shift
     - SS
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first$_DFF_P_``
     - +568.2
     - 44
     - 
     - 2
     - BUF 44, SDFH 0
   * - shift
     - SS
     - hold
     - ``u_equalizer_0.g_tap[0].broadcast_sum[10]$_DFF_P_``
     - ``u_equalizer_0.g_tap[1].product_imag[24]$_DFF_P_``
     - +22.0
     - 43
     - +38.0
     - 2
     - SDFH 43
   * - shift
     - TT
     - setup
     - ``rst_n``
     - ``u_core_reset.stage_first$_DFF_P_``
     - +605.3
     - 29
     - 
     - 2
     - BUF 29, SDFH 0
   * - shift
     - TT
     - hold
     - ``u_interpolator_0.g_part[0].g_row[1].inner[6]$_DFF_P_``
     - ``u_interpolator_0.g_part[0].g_row[0].outer[14]$_DFF_P_``
     - +14.3
     - 35
     - +24.0
     - 2
     - SDFH 35

Input ports lead the func FF setup list only because the core paths have more slack there. Nothing failed. Whole
sign-off was not run on this layout, and no register was cloned (the flow had no cloning stage yet).
