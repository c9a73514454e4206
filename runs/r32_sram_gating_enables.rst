r32 Release 1.4: enabled cycles of each SRAM in the workload and the expected power
===================================================================================

Release 1.3 draws 109.1 mW on the workload (r30), and 41.7 mW of it is the clock pins of the ten SRAMs. Their Liberty
charges 1.345 pJ on each clock edge, rising or falling, whether or not the memory is enabled, so each macro draws
2.69 pJ / 0.645 ns = 4.17 mW on the free clock. Release 1.4 puts a clock gate in each of the three wrappers, so that a
macro sees a clock edge only in a cycle in which its chip enable is high and ``scan_en`` is low. Its clock power is then
the free figure times the share of cycles in which the macro is enabled. This record counts those cycles in the
workload run, before any layout of 1.4.

Method
------

``scripts/enabled_cycles.py`` builds the testbench in Verilator as sign-off's workload run uses it: the sources and
testbench of the patched copy's design description, the macro models of the release 1.3 sign-off configuration and the
kit's sequential cell models for the clock gates. It binds a counter (``scripts/enabled_cycles.sv``) into every
instance of the three wrappers and runs the run that the configuration names for power (``test=workload,cases=cases``)
at 645 ps, seed 1. Each counter samples the wrapper's ``enable`` and ``scan_en`` on every ``clk`` edge, as the macro
samples ``ce_in``, and counts the rising edges at the macro's own pin (``u_ram.clk``). The script reads the energy per
cycle from each macro's Liberty.

It counts two copies. In the copy of release 1.1 every macro saw all 174,667 edges. In the gated copy of 1.4
(``make sram-gating-src``) every macro saw exactly its enabled edges, and the enabled counts equal those of the free
copy. ``scan_en`` stayed low for the whole run, and the workload passed in both copies with the same figures (latency 14
cycles, an update every 13 cycles, 1,697 cycles a record, 172,484 outputs compared).

Results
-------

The window is the whole run, from time zero to the end at 112,660.215 ns, 174,667 ``clk`` cycles of 645 ps:

.. list-table::
   :header-rows: 1

   * - Macro
     - Enabled cycles
     - Share
     - Expected (mW)
     - Free clock (mW)
     - Saving (mW)
   * - ``u_snapshot.u_bank_0`` to ``u_bank_7`` (``fakeram_256x64``), each
     - 1,280
     - 0.733%
     - 0.031
     - 4.171
     - 4.140
   * - ``u_tap_store.u_memory`` (``fakeram7_128x64``)
     - 21
     - 0.012%
     - 0.001
     - 4.171
     - 4.170
   * - ``u_update_log.u_memory`` (``fakeram7_256x32``)
     - 512
     - 0.293%
     - 0.012
     - 4.171
     - 4.158
   * - All ten
     - 10,773
     - 0.617%
     - 0.257
     - 41.705
     - 41.448

The core leaves reset 73 cycles into the run, and every enable falls after that. From the first edge after the reset,
174,594 cycles, the shares change in the fourth digit (0.733% for a bank). The sign-off configurations of 1.3 and 1.4
set no power window (``from_ns``, ``to_ns``), so sign-off takes the activity of the whole run, which is the window of
the table.

The expected power of release 1.4 is 109.1 - 41.45 = 67.65 mW before the gates' own power. Each ``ICGx1`` (RVT, TT
Liberty at 0.7 V, 20 ps input slew, 23 fF load) takes 1.38 fJ of internal energy in an enabled cycle and 0.34 fJ in a
closed one, or 1.40 fJ if the closed cycle is also charged the cell's arc to ``GCLK`` for a held output. That is at most
2.2 uW a gate at 645 ps, and its clock pin of 2.19 fF adds 1.7 uW on the clock net. The ten gates then add about
0.04 mW, for an expected 67.7 mW against the power goal of 80.0 mW, 12.3 mW under it. The goal assumed a saving of 70%
of the 41.7 mW, and the count gives 99.4%. The 25 fF clock pin of each macro now switches in its enabled cycles only,
which removes about 19 uW a macro from the clock net. That is not counted in the 67.7 mW. All these figures rest on the
abstract SRAM Liberty and are estimates.

Commands
--------

.. code-block:: text

   python3 scripts/enabled_cycles.py --out build/sram_gating/enables
   ENABLED CYCLES PASS: 10 macros counted over 174667 cycles, gated copy sees exactly the enabled edges (6 s)

The first run, which built both copies, took 621 s on four build jobs. A repeat reuses the build folders and takes
seconds.

The check was seen to fail on a bad input. ``--bad-input`` holds the copy with the free macro clocks to the gated
rule, and every macro failed it (exit 1):

.. code-block:: text

   python3 scripts/enabled_cycles.py --bad-input --out build/sram_gating/enables/bad_input
     u_snapshot.u_bank_0.u_ram sees 174667 edges, enabled with scan_en low in 1280 cycles
     ...
     u_update_log.u_memory.u_ram sees 174667 edges, enabled with scan_en low in 512 cycles
   bad input: 10 macros fail the gated rule in the free-clock copy, as they must
   ENABLED CYCLES FAIL: 10 counts disagree (2 s)

With no simulator on ``PATH`` the script stops at once with ``ENABLED CYCLES FAIL: verilator is not on PATH``.

Not checked
-----------

- Sign-off runs the workload on the final netlist. The counts here come from the RTL, and the netlist's run was not
  counted.
- Sign-off's own duration of the run (``workload_ns``) was not read. The expected figures divide by 174,667 cycles of
  645 ps, which equals the end of the RTL run.
- The gates' power is read off their Liberty by hand at one slew and load, not from a layout. How the power tool
  charges the closed gate's output arc was not checked, so the higher of the two figures is used.
- The wrappers' other gate (on the read data register) and the rest of the logic are assumed unchanged by 1.4.
  Release 1.4 has not been laid out or signed off here, and its power is to be compared with these figures then.
