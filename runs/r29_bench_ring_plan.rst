r29 Testbench: ring headers planned from the clk edges seen
===========================================================

Three runs of the testbench failed at 645 ps on the RTL and both netlists in r26 (capture_phase, overrange_reset and
overrange_meeting), on errors of the testbench's own scheduling. Commit a1a618d changes how the testbench plans ring
traffic and nothing else. Its diffstat::

   eco/overrange.patch | 105 ++++++++++++++++++----------------------------------
   tb/coypu_rcb_tb.sv  |  63 ++++++++++++++++++++++++++-----
   2 files changed, 88 insertions(+), 80 deletions(-)

Cause
-----

Two faults in the plan, both independent of the design:

- The ``clk`` generator added each half period rounded to 1 ps. The r26 run of capture_phase at 645 ps took 227,311
  cycles in 146.843 us, a mean of 646.0 ps. Headers planned as ``(c - 0.5) * period_ns`` then fell one cycle further
  behind every 645 cycles. overrange_reset and overrange_meeting plan headers some 40,000 cycles into the run, where
  ``place_header`` found the planned time already past (``testbench: ring header placed 26.171 ns late``), and the
  meeting sweeps ran against a calibration made at another offset. The same happens at 643, 645.2 and 647 ps, whose
  half periods also round.
- capture_phase waited for a free-running ring edge whose predicted cycle had the wanted strobe phase. The prediction
  added half a cycle before a rounding cast, so it named the next cycle whenever the ring edge fell while ``clk`` was
  low. With a print added to a copy of the old testbench at 650 ps, every one of the 20 commands read::

     PLAN wanted 0 prediction 7719 now 5012.0000 cycle 7711
     GOT header 7718 at 5017.0000

  All 20 commands went to phase 1 and phase 0 was never commanded. At 670 and 720 ps the matching edges fell the same
  way for some phases.

Fix
---

The ``clk`` generator now times each edge from time zero, so the mean period is exact at the 1 ps precision (a
standalone run of the same generator put cycle 100,001 at 64,500.323 ns for 645 ps and at 64,520.323 ns for 645.2 ps).
The testbench records the time of every ``clk`` edge and the mean period since the first, and ``edge_time`` gives a
future edge as the last edge seen plus that period for each cycle ahead. ``place_header`` and the ring clock stretch,
which the 1.1 part of the testbench had added, moved unchanged into the common part, so capture_phase can use them:
each command header is placed in the middle of a ``clk`` cycle of the wanted phase, the cycle in which it was taken is
read back, and a phase is tried again on a later command while it is unseen. ``+ring_offset_ns`` sets the start of
``ring_clk`` (2 ns by default, as before).

Expected values, counts, time-outs, required phases and meeting outcomes, and every error message are unchanged. In
``eco/overrange.patch`` only the tb/ hunks changed. The other hunks were compared byte for byte with those of before,
and the patched rtl/, model/, tests/ and design.json equal those of the old patch.

Evidence
--------

``scripts/bench_periods.py`` builds the testbench once and runs it at each period and ring offset (RTL, seed 1).
Run in the patched copy (``make fast-bench-periods`` repeats the first two rows):

.. list-table::
   :header-rows: 1

   * - Runs
     - Periods (ps)
     - Ring offsets (ns)
     - Result
   * - capture_phase, overrange_reset, overrange_meeting
     - 600 to 720 every 4; 640 to 650 every 1; 643, 645, 645.2, 647, 650, 670, 720 (41 periods)
     - 2
     - 123 of 123 pass
   * - all eleven runs
     - 645 and 678
     - 2, 0.25, 3.7, 6.131, 9.5
     - 110 of 110 pass
   * - capture_phase (1.0 testbench and RTL)
     - 625, 645, 650, 678
     - 2
     - 4 of 4 pass

No header in any of these runs was taken outside its planned cycle. The workload run gives a latency of 14 cycles, an
update every 13 cycles and 1,697 cycles a record at both periods and every offset.

The testbench's own scheduling checks still stop a run whose plan fails. Each was seen to fail once on a copy of the
patched testbench with the plan broken on purpose, at 645 ps:

.. list-table::
   :header-rows: 1

   * - Plan broken
     - Run
     - First error
   * - ``flag_core_reset`` starts its header 10 cycles ahead instead of 60
     - overrange_reset
     - ``testbench: ring header placed 15.892 ns late``
   * - capture_phase ignores the wanted phase
     - capture_phase
     - ``testbench: not every phase of the strobe was commanded``
   * - the header after a core reset is placed 20 ns later
     - overrange_reset
     - ``testbench did not place the header in the first ring cycle after the reset``
   * - the ring reset read waits one ring cycle more
     - overrange_reset
     - ``testbench did not reach the last ring_clk cycle of the ring reset``
   * - the first meeting strobe is armed 3,000 samples ahead
     - overrange_meeting
     - ``testbench: the meeting strobes come too late``

Coverage and mutants at 645 ps
------------------------------

``make fast-function`` (``signoff run signoff/coypu_rcb_fast.toml --only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        15 of 15 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 372 s

Lines 98.99% (1,074 of 1,085) and branches 97.53% (316 of 324), and 28 of 30 mutants caught (all) and 18 of 20
(control), the figures of 1.2 in r21. The four survivors are those that ``doc/verification.rst`` explains.

What was not run
----------------

The sweep ran on the RTL only, with one seed. The netlists ran the eleven runs at 645 ps in the whole sign-off (r30).
