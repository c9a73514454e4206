r09 Hold margin from the measured loss
======================================

The hand-off asks for at least +8 ps of hold at FF in sign-off, because hold inside a block reads a few ps worse when the
chip times the four instances flat. r06 measured that the worst hold path of r05, into a snapshot bank's data pin, lost
6.7 ps between the estimate that hold repair acts on and sign-off's extraction (5.0 ps to the flow's extraction, 3.4 ps of
it clock skew, and 1.6 ps between the two extractions). Repairing to 10 ps therefore left about 3 to 4 ps, and r05 read
+4.0 ps. The repair margin was set from that measurement to 8 + 6.7, rounded up to 15 ps, and r08's layout was taken
again from the floorplan with only ``HOLD_SLACK_MARGIN`` changed, in a build folder of its own. The sign-off command's
slack check ran on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08, margin 10 ps
     - r09, margin 15 ps
   * - Hold slack, worst at FF (sign-off)
     - +9.2 ps
     - +9.1 ps
   * - Setup slack, func SS (sign-off)
     - +13.6 ps
     - +14.6 ps
   * - Standard cells after routing
     - 82,317
     - 82,991
   * - SLVT share
     - 27.7%
     - 27.5%

The worst hold paths at FF are now the write data of the snapshot banks (``u_snapshot.request_data[60]`` into bank 6 at
+9.1 ps, into bank 7 at +10.2 ps), as the measurement predicted for a 15 ps repair (about +8.3 ps). In r08 the equalizer's
short register-to-register paths led at +9.2 ps, and those now have more than 12 ps. The extra 674 cells are hold buffers.
The banks' timing views are typical only, so these SRAM paths are estimates. Setup gained 1 ps, within the run-to-run
spread of placement. The margin of 15 ps is kept for the flow.

Worst hold paths at FF, from the sign-off report:

.. code-block:: text

   u_snapshot.request_data[60]$_DFF_P_ -> u_snapshot.u_bank_6.u_ram   +9.1 ps   data 86 ps, capture clock +27.6 ps late
   u_snapshot.request_data[60]$_DFF_P_ -> u_snapshot.u_bank_7.u_ram  +10.2 ps   data 87 ps, capture clock +27.0 ps late
   u_snapshot.request_data[55]$_DFF_P_ -> u_snapshot.u_bank_5.u_ram  +12.2 ps   data 88 ps
