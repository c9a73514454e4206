r15 Release 1.1
===============

A clean clone of commit 0d20973, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CORES=12`` on an otherwise idle machine. The one command built release 1.0 (synthesis, the flow to GDS, its own
checks, its views), applied ``eco/overrange.patch`` to a copy, resynthesized it, ran the ECO on the routed 1.0 database
through routing, fill and GDS, built the views of 1.1 and its own checks, and then ran ``signoff run --release`` on both
configurations, one after the other. It took 1 h 34 min of wall time: about 17 min for both builds, the views and the
own checks, 33 min for the sign-off of 1.0 and 44 min for that of 1.1. It ended with exit status 0 and these verdicts::

   SIGNOFF PASS coypu_rcb: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS coypu_rcb_overrange: 32 passed; not applicable: antenna, levels

Both reports read ``release: true``, signoff 1.6d, with nothing in ``not_run`` and nothing pending. The ECO
configuration passes one check more than in r14 because the record check now compares its 18 figures with those that r14
wrote to ``runs/signoff.csv``, and all lie within their tolerance. The rebuilt check found the committed views of both
releases equal to those of this run (3 of 3 for 1.0, 5 of 5 for 1.1), and the planted faults were all caught (18 of 18
and 23 of 23).

The routed DEFs of this run equal those of r10 and r13 bit for bit, as ``make check-release-def`` and ``make
overrange-check-def`` showed inside the run::

   73ebe0a286b2187c708e160143c096d1  build/coypu_rcb/final.def     (release 1.0, as r10)
   5153c26651084626e95fe3ef4a9c2dc9  build/overrange/final.def     (release 1.1, as r13)

Release 1.1 is commit 0d20973. The commits after it add only this record and documents.

Frozen figures
--------------

The start is ``build/coypu_rcb/final.def`` of this run, which is r10's DEF. Kept: pins, pin order, outline, placement,
ports, clock tree, and the layers V7, M8, V8 and M9, each with 0 changes; the clock tree has the 21 new sinks of
``u_overrange`` that ``frozen.except`` allows, and no except name was left unmatched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 496
     - at most 560
   * - cells_removed
     - 0
     -
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     -
   * - nets_rerouted
     - 968
     - at most 1,100

Before and after against r10
----------------------------

The 1.0 column holds the figures of r10, which this run's sign-off of 1.0 repeated exactly (same DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (1.0)
     - r15 (1.1)
     - Source
   * - Setup slack, func SS (hand-off +10 ps)
     - +12.0 ps
     - +12.0 ps
     - sign-off slack
   * - Setup slack, shift SS
     - +533.6 ps
     - +533.6 ps
     - sign-off slack
   * - Hold slack, func and shift FF (hand-off +8 ps)
     - +12.0 ps
     - +12.2 ps
     - sign-off slack
   * - Hold slack, func and shift SS
     - +27.1 ps
     - +28.4 ps
     - sign-off slack
   * - Static drop, VDD and VSS (estimate, limit 3%)
     - 1.63%, 1.83%
     - 1.63%, 1.83%
     - sign-off ir
   * - Power on the workload (estimate)
     - 104.7 mW
     - 104.9 mW
     - sign-off power
   * - SLVT share (limit 32%)
     - 22.3%
     - 22.3%
     - own check, ``make check-cells``
   * - Most loads on a register output (limit 24)
     - 24
     - 24
     - own check, ``make check-cells``
   * - Scan chains
     - 8, 1,648 to 1,649 flops
     - 8, 1,649 to 1,662 flops, all shift
     - own check, ``make check-scan``
   * - Standard cells synthesized (sign-off's synth_cells)
     - 73,311
     - 74,170
     - sign-off figures
   * - Standard cells placed (without fill, decap and tap)
     - 82,945
     - 83,441
     - own check, ``make check-cells``
   * - Cell area
     - 12,773 um2
     - 12,821 um2
     - sign-off figures
   * - Wire length
     - 454,000 um
     - 460,410 um
     - sign-off figures
   * - Timed endpoints
     - 67,360
     - 67,465
     - sign-off figures
   * - Die area (limit 28,000 um2)
     - 27,959 um2
     - 27,959 um2
     - sign-off figures
   * - Latency, update interval, 128 updates
     - 14, 13, 1,697 cycles
     - 14, 13, 1,697 cycles
     - testbench in sign-off
   * - Coverage, lines and branches
     - 99.0%, 97.5%
     - 99.0%, 97.5%
     - sign-off coverage
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20 (18 of 20 in this run's sign-off of 1.0)
     - 28 of 30, 18 of 20
     - sign-off mutants
   * - Planted faults caught
     - 18 of 18
     - 23 of 23
     - sign-off faults
   * - Checks passed
     - 30 (r10), 31 (r11, release)
     - 32 (release)
     - sign-off verdict

Worst slack of each mode, corner and check in both sign-offs of this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - 1.0 (ps)
     - 1.1 (ps)
   * - func
     - SS
     - setup
     - +12.0
     - +12.0
   * - func
     - SS
     - hold
     - +27.1
     - +28.4
   * - func
     - SS
     - output setup
     - +141.9
     - +140.3
   * - func
     - SS
     - output hold
     - +139.0
     - +139.5
   * - func
     - TT
     - setup
     - +166.5
     - +166.3
   * - func
     - TT
     - hold
     - +19.5
     - +19.7
   * - func
     - TT
     - output setup
     - +216.0
     - +214.6
   * - func
     - TT
     - output hold
     - +90.4
     - +90.5
   * - func
     - FF
     - setup
     - +203.4
     - +203.2
   * - func
     - FF
     - hold
     - +12.0
     - +12.2
   * - func
     - FF
     - output setup
     - +257.1
     - +256.1
   * - func
     - FF
     - output hold
     - +62.3
     - +62.3
   * - shift
     - SS
     - setup
     - +533.6
     - +533.6
   * - shift
     - SS
     - hold
     - +27.1
     - +28.4
   * - shift
     - SS
     - output setup
     - +4609.2
     - +4609.6
   * - shift
     - SS
     - output hold
     - +139.0
     - +139.5
   * - shift
     - TT
     - setup
     - +580.8
     - +580.8
   * - shift
     - TT
     - hold
     - +19.5
     - +19.7
   * - shift
     - TT
     - output setup
     - +4737.1
     - +4737.1
   * - shift
     - TT
     - output hold
     - +90.4
     - +90.5
   * - shift
     - FF
     - setup
     - +604.7
     - +604.7
   * - shift
     - FF
     - hold
     - +12.0
     - +12.2
   * - shift
     - FF
     - output setup
     - +4809.1
     - +4809.2
   * - shift
     - FF
     - output hold
     - +62.3
     - +62.3

Worst paths
-----------

The worst path of each mode, corner and check in the sign-off of 1.1 (``scripts/worst_paths.py --count 1`` on its
timing reports):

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
     - +203.2
     - 56
     - -382.3
     - 4
     - BUF 40, AND2 16, SDFH 0
   * - func
     - FF
     - hold
     - ``u_snapshot.request_data[46]$_DFF_P_``
     - ``u_snapshot.u_bank_5.u_ram``
     - +12.2
     - 89
     - +29.8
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
     - hold
     - ``u_interpolator_1.g_part[1].phase3_out[0]$_DFF_P_``
     - ``u_interpolator_1.g_part[0].g_row[1].outer[22]$_DFF_P_``
     - +28.4
     - 62
     - +38.4
     - 3
     - SDFH 43, BUF 20
   * - func
     - TT
     - setup
     - ``ref_strobe``
     - ``input_strobe$_SDFF_PP0_``
     - +166.3
     - 78
     - -394.9
     - 4
     - BUF 56, AND2 22, SDFH 0
   * - func
     - TT
     - hold
     - ``u_equalizer_0.g_tap[5].product_imag[5]$_DFF_P_``
     - ``u_equalizer_0.g_tap[5].i_product[20]$_DFF_P_``
     - +19.7
     - 45
     - +27.2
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
     - hold
     - ``u_snapshot.request_data[46]$_DFF_P_``
     - ``u_snapshot.u_bank_5.u_ram``
     - +12.2
     - 89
     - +29.8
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
     - hold
     - ``u_interpolator_1.g_part[1].phase3_out[0]$_DFF_P_``
     - ``u_interpolator_1.g_part[0].g_row[1].outer[22]$_DFF_P_``
     - +28.4
     - 62
     - +38.4
     - 3
     - SDFH 43, BUF 20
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
     - hold
     - ``u_equalizer_0.g_tap[5].product_imag[5]$_DFF_P_``
     - ``u_equalizer_0.g_tap[5].i_product[20]$_DFF_P_``
     - +19.7
     - 45
     - +27.2
     - 2
     - SDFH 45

The worst func setup path at SS is still the one of 1.0, inside ``u_equalizer_0.g_tap[3]``, with its capture clock 41.9
ps early; the ECO moved no cell on it. The two worst hold ends at FF are the same in both releases, with their order
swapped: in 1.0 the interpolator scan input ``u_interpolator_0.g_part[1].g_row[1].inner[20]`` at +12.0 ps and the write
data of snapshot bank 5 at +12.1 ps, in 1.1 the bank at +12.2 ps and the scan input at +12.6 ps (sign-off's FF hold
reports of func). Each path runs through the same cells and pins in both reports; where the tenths of a picosecond come
from was not traced. No path of the flags is the worst of any mode or corner.
