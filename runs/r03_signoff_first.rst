r03 First whole sign-off run
============================

The first whole ``signoff run`` on the routed layout of r02 gave 22 checks passed and 7 failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix
   * - slack, clocks, electrical, sdc, constrained, exceptions
     - pass
     - setup +17.4 ps, hold +9.4 ps
     -
   * - routing, drc, lvs, placement, grid, macros, equiv
     - pass
     -
     -
   * - coverage, mutants
     - pass
     - 98.96% lines, 97.48% branches; 28 of 30 and 16 of 20 mutants caught
     -
   * - structure
     - fail
     - two lockup latches of the scan chains were not listed
     - listed under ``[[allow]]`` with their reason
   * - crossings
     - fail
     - 51 crossings had no entry
     - reset, synchronizer and held-data entries with reasons
   * - gatesim, power, ir
     - fail
     - every testbench run failed on the routed netlist, on its check that ``scan_out`` is zero. That holds in the RTL
       only. The workload run therefore gave no activity for power and drop
     - the check was removed, and the specification says that ``scan_out`` is not defined in func
   * - rtl
     - fail
     - 15 registers of the valid delay line reported as different from the RTL, although the routed netlist was proved equal
       to the synthesized one. The unpacked stage array was paired with the wrong netlist registers
     - the delay line keeps its stages in one packed vector
   * - record
     - fail
     - no ``runs/signoff.csv`` yet
     - the next whole run records its figures

The report lines::

   FAIL  rtl          5 of 6 items passed
           fail registers: 15 of 12284 registers' next states differ from the RTL: u_recombiner.valid_sum,
           u_valid_delay.g_stages.stage[0], ...
   FAIL  gatesim      8 of 16 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 165349 errors
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist
