Design review
=============

The plan was reviewed against the requirements before design work, and again later from the written specification. Each
row below is a case that failed on the plan as it then stood, with its severity, the fix that the specification now holds,
and the test or run that covers it. The testbench runs are named by their plusargs (see :doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Strobes fall on odd ``k`` after a core reset. Phase 0 is then the negated tap-weighted sum, training converges to
       negated taps, and a stored set inverts the trace after about half of all resets.
     - The parity of ``k`` is forced to 0 at every delayed strobe, so every reference instant is even after every reset.
       A forced change sets ``STATUS.REALIGNED``.
     - ``test=parity``: training after core resets at both strobe parities, trained set selected, output sign checked
       against the model
   * - DR-2
     - serious
     - A tap-set switch in transposed form mixes the old and new sets for ``TAPS-1`` input cycles, so a model that switches
       at one boundary disagrees with the RTL.
     - Tap ``i`` switches for samples ``n0 - i`` and later, tap ``TAPS-1`` first and tap 0 last.
     - ``test=switch``: every output around a mid-traffic switch equals the model with exactly one set, with one boundary
   * - DR-3
     - serious
     - A fixed 16-cycle update interval plus the first update's lead puts the 128th write-back past 2,048 cycles.
     - The loop is at most 15 cycles, the reciprocal is computed ahead of the loop, and cycle 0 is the acceptance of the
       training command. Each update logs a cycle stamp.
     - ``test=workload``: ``FIGURE update_cycles`` and ``FIGURE train_cycles`` against the locked goals
   * - DR-4
     - serious
     - Exact arithmetic makes the 4N delta products about 46 x 13 bits, and the block near 100,000 placed cells at
       ``TAPS = 6``.
     - Every width is fixed in the specification, mu is a power of two, the delta multipliers may be shared over two loop
       cycles, and ``TAPS`` is set from the measured placed count.
     - First synthesis and placement cell counts by unit (``runs/`` r01), and the routed counts at ``TAPS`` = 6 and 7
       that set the size (r07)
   * - DR-5
     - serious
     - A capture that starts two cycles before a strobe puts the first reference at record cycle 2, whose window wraps into
       the end of the record.
     - Capture starts on the cycle after a delayed strobe, so references sit at record cycles 15, 31 .. 2,047.
     - ``test=capture_phase``: captures started at every strobe phase, first updates checked against the model
   * - DR-6
     - serious
     - A core reset while the ring runs lets a write land after the reset, or repeats a request whose acknowledge the reset
       cut.
     - The core holds a reset indication until the node acknowledges it. The node refuses requests with RESET meanwhile and
       drops any open request. After reset the core accepts a request only once it has seen it low. A ring reset alone is
       handled from the other side.
     - ``test=core_reset`` and ``test=ring_reset``: each reset alone in mid-traffic, with a ring access in the first cycle after each reset ends
   * - DR-7
     - serious
     - Saturating the error clips it for extreme taps against a full-scale regressor, which breaks exactness.
     - The error is kept at its full 30-bit width.
     - ``test=corner``: full-scale regressor with extreme taps, checked against the model
   * - DR-8
     - serious
     - With the update engine directly north of the banks, half of the keep-out sits over clock-gated engine logic and the
       monitor reads idle logic.
     - The macro row lies along the south edge, the main pipeline above it with the equalizers around the keep-out, and the
       update engine in the northern band.
     - Floorplan script and layout picture, and the project's floorplan check
   * - DR-9
     - serious
     - A die sized from the synthesized area places near 74%, because scan, hold buffers, the tree and repair add about 20%.
     - The die is sized for 62% of the expected placed area and checked on the placed design.
     - The project's utilization figure on each placed run, in ``runs/``
   * - DR-10
     - minor
     - The locked cell limit of 160,000 admits far more than the planned 80,000 cells.
     - Not changed. The limit is a ceiling. The planned size is held by the measured placed count.
     - Cell counts in ``runs/`` and the README
   * - DR-11
     - minor
     - An all-zero regressor has no mantissa in [1, 2), so the logged step is undefined.
     - The step is zero when ``P`` is zero, and the update still counts and is logged.
     - ``test=corner``: zero record
   * - DR-12
     - minor
     - ``update_cycles`` measured across two records reports the capture gap, and in func the scan ports would be
       unconstrained.
     - ``update_cycles`` is measured within one run from the log stamps. In func ``scan_en`` is held by case analysis and
       the scan ports are cut by commented false paths.
     - ``test=workload`` figures, and ``signoff run --early`` in func

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - serious
     - The equalizer's phase-0 output is ``a I - b Q``, but a prediction built from plain ``u = Q`` trains ``+b``, so every
       trained set is conjugated while the log still shows a small error.
     - The regressor value paired with the imaginary part is ``-Q``, with 13 bits to hold ``-(-2048)``, in both prediction
       and update.
     - ``test=parity``: a record whose best taps are imaginary, trained set selected, output checked against the reference
   * - DR-14
     - serious
     - A core reset shorter than one ``ring_clk`` period is missed by the node, which then waits for an acknowledge forever.
       A reset sampled late lets a request be performed and then answered with an error.
     - The core's reset indication is held until the node has acknowledged it, and the core accepts no request meanwhile.
     - ``test=core_reset``: core resets shorter than one ring period, one spanning a ring edge, and four 4 ns resets around a register write
   * - DR-15
     - serious
     - The ring has no back-pressure, so a second request or a forwarded packet can meet a node's response and be lost.
     - The interface allows one outstanding request on the whole ring, with a timeout of 256 ``ring_clk`` cycles.
     - Every bench run keeps to one outstanding request; the rule is stated in :doc:`interface`
   * - DR-16
     - serious
     - The taps before a record's first update are undefined, and reloading a stored 12-bit set every run loses the low
       eight bits, so a slowly adapting tap never moves.
     - ``TRAIN_CONFIG.LOAD`` chooses between the retained 20-bit taps and a stored set with the low bits zero.
     - ``test=corner``: two runs in each start mode, checked against the model
   * - DR-17
     - serious
     - The effect of an invalid sample on filters, capture and training is undefined, so they can disagree.
     - Every stage and ``k`` advance every cycle, an invalid subband sample enters the filters and capture as zero,
       ``out_valid`` follows both valids of the centre sample, and an update whose window holds an invalid word has a zero
       step.
     - ``test=corner``: invalid samples inside a window and one subband invalid

Review of the step stage change
-------------------------------

The change that keeps the weighted reference in carry-save form (see "Loop and timing" in :doc:`specification`) was
reviewed from the specification and the change alone. The reviewer worked the arithmetic modulo 2\ :sup:`53` through both
trees on 20,000 random and corner rows, followed every path's register count into the tree, and compared tree depths,
and showed no fault. The row records the case that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-18
     - minor
     - One stage of the step added the two rows of the weighted reference with a 53-bit carry-propagate adder, about
       635 ps of logic at SS against a 678 ps period, so the flow's timing failed by 32 ps there.
     - Both rows enter the step's tap tree, which stays at five levels, and the add is left to the step's final adder.
       The loop keeps ``TAPS + 6`` cycles.
     - Every testbench run checks the step bit-exactly through the taps and the log; the run table gives the stage's slack

Review of the overrange flags
-----------------------------

The overrange flags of release 1.1 (see "Overrange flags" in :doc:`specification`) were reviewed from the requirements,
the request for the flags and the specification and interface documents, without the RTL, model or testbench. The
reviewer worked the set edges through the pipeline, resets of either domain alone, short core resets, meetings of a set
with a clear or a read, invalid samples, the pass ahead of the first update and the loaded taps, and estimated the timing
of the detection stage. Every row below was fixed in the documents before the testbench was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - serious
     - The interpolator outputs that form output ``k + 4`` were said to be loaded at edge ``k + 10``, with
       ``INTERP_CLIPPED`` set at ``k + 12``. Phases 1 and 3 need sample ``k + 4``, which leaves the equalizer at
       ``k + 10`` and still has four interpolator stages to pass, so a clear written at ``k + 13`` left a flag that the
       document said it would clear.
     - The outputs are loaded at edge ``k + 14`` and the flag is set at ``k + 16``, which agrees with the output port
       register at ``k + 18``.
     - ``test=overrange_meeting``: the flag and ``REALIGNED`` meet one clearing write at the stated edges
   * - DR-20
     - serious
     - ``INTERP_CLIPPED`` ignores the valid bits and watches registers without a reset. After a 16-cycle core reset,
       results formed from samples of before the reset still reach the interpolator outputs up to edge ``R + 22``, so the
       flag could be set after the reset that cleared it, and is unknown in a four-state run.
     - The specification states that a core reset of at least 24 cycles leaves no such result, and which flags a shorter
       reset can leave set. The interface tells you to hold the reset for 24 cycles or clear the flags after it. The RTL
       is unchanged, to keep the ECO small.
     - ``test=overrange_reset``: core resets of 40, 20 and 8 cycles begun while full-scale interpolator outputs are
       formed; the netlist runs of sign-off from random starts
   * - DR-21
     - minor
     - "Tap group" was not defined, so the set edge of ``TAP_CLIPPED`` for a given tap was not known.
     - A group is tap ``g`` of both subbands. An update writes its groups on consecutive edges, the last one last, and
       ``TAP_CLIPPED`` from the last group of update 127 is set on the edge that sets ``TRAIN_DONE``.
     - ``test=overrange_meeting``: the flag meets a clearing write together with ``TRAIN_DONE``
   * - DR-22
     - minor
     - The outcome of a ``STATUS`` read on the edge at which a flag is set was not stated, and ``STATUS`` was missing from
       the writes that are always accepted.
     - A read returns the bits as they were before its edge. ``STATUS`` writes are always accepted. Both are in the
       interface's table of meetings.
     - Every read of ``STATUS`` in every run is held to the flag model edge by edge
   * - DR-23
     - minor
     - A stored tap of -2048 loads as the full-scale -524288, and update 0 writes it back even with a zero step, so a run
       that changes nothing sets ``TAP_CLIPPED``, which the documents seemed to rule out.
     - Kept as designed, since the tap that the update writes is at full scale, and stated in the specification.
     - Model cases. ``test=overrange`` moves a stored -2048 away in update 0, which leaves the flag clear. The zero-step
       run is not simulated
   * - DR-24
     - minor
     - The set edge of ``REALIGNED`` was not defined while ``REF_DELAY`` changes with a strobe in the delay line.
     - The edge ``e + REF_DELAY + 2`` holds while ``REF_DELAY`` keeps one value from edge ``e`` on.
     - ``test=overrange_meeting`` keeps ``REF_DELAY`` at 13 in each trial

Review of the macro clock gates
-------------------------------

The macro clock gates of release 1.4 (see "Macro clock gates" in :doc:`specification`) were reviewed from the
specification, the interface document, the patch to the three wrappers and the layout scripts that carry the gates.
A read in the first cycle after a core reset, a write and a read in neighbouring cycles, firmware next to training, two
reads in a row and a read followed by a write, a scan shift and its return to func, and each reset alone in mid-traffic
were worked through the gated wrappers edge by edge. The gate's enable, the macro inputs and the read path were timed
on the first routed layout of the release at both corners. Every other case held. Short simulations of a gated bank
beside the ungated one, and of the snapshot and log through a core reset, agreed with the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-25
     - serious
     - Each macro's gate is the kit's ICGx1, which the layout moves beside the macro in place of the clock buffer of
       release 1.3. Into the macro's clock pin of 25 fF the Liberty gives it about 190 ps of delay and a transition of
       about 380 ps at SS. That is over the 320 ps slew limit, longer than the 322 ps high phase at 645 ps, and outside
       the 9 to 227 ps of clock slew that the macro's Liberty covers. On the routed layout all ten gates fail the slew
       limit, and each macro is clocked about 190 ps after the registers around it. The read path keeps its setup, but
       hold repair has to delay every macro input by that much, with several times the hold buffers of release 1.3.
     - The layout swaps each macro's gate for one of four-fold drive or more when it moves the gate beside the macro.
       ICGx5 gives about 65 ps of delay and a 75 ps transition into that pin, so the macro is clocked close to its
       registers and the slew limit holds.
     - The layout swaps each gate for ``ICGx4_ASAP7_75t_SL``. Sign-off's slew and hold checks pass on the 1.4 layout
       (r34), and ``make sram-gating-macro-paths`` gives 49 to 55 ps from gate to macro pin at SS and each macro
       clocked after the mean arrival at the registers (r33, r34)
   * - DR-26
     - minor
     - The specification says that the macros keep every word through a shift and that a scan test with capture cycles
       can change words, which implies that a test without capture keeps them. The first ``clk`` edge after ``scan_en``
       falls is clocked like a capture cycle, so a bank whose request enable holds a shifted 1 performs the shifted
       access. The flops of the core reset synchronizer are scan flops too, so even with ``rst_n`` held low through the
       whole test the reset takes hold only at the fourth edge, and until then the logic runs from its shifted state. A
       last shift that leaves a capture running at record cycle 100 and the synchronizer out of reset writes capture
       words into banks 4, 5 and 6 at the second, third and fourth edges.
     - The specification states that only the shift keeps the words, that the edges after ``scan_en`` falls can write
       words as a capture cycle can, and that the contents of every macro are undefined after any scan test. A tester
       that must keep them holds ``rst_n`` low and loads, with its last shift, zeros into every macro request enable and
       into the log's two request sources, and the reset state into the core reset synchronizer.
     - The specification now says so. ``scan_shift_return`` covers the return edge at each wrapper (``make
       sram-gating-gate-bench``). The later edges need the whole core, and no run covers them

Reset indication handshake
--------------------------

The reset indication between the core and the ring node was worked through again for two core resets in a row, with
the second one starting while the node's acknowledge of the first was still high. A sweep of the second reset's start
in ``clk`` steps against the timing of a register write found the case below in about one combination in forty on the
RTL of release 1.4. The ring node's own handshakes were checked for the same fault, an answer taken from the other side
without having seen it return to its idle value, and none was found.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-27
     - serious
     - The core clears its reset indication on any high synchronized acknowledge. The node holds its acknowledge for
       about three ``ring_clk`` edges after the indication falls, so a second core reset that ends inside that window
       is cleared on its first edge out of reset by the old acknowledge. The node then either never sees the second
       indication, and a request that it held across the reset is performed after it and answered OK, or sees it only
       after it has raised a request that the core accepts, and the write is performed although it is answered RESET.
       A pulse shorter than three edges can leave the node waiting for an acknowledge until a ring reset.
     - The indication follows a four-phase handshake. A core reset marks the indication as owed. The core raises it
       only while the acknowledge is low, lowers it on the acknowledge once out of reset, and accepts no request while
       it is owed. A reset that comes while an old acknowledge is high raises the indication once that acknowledge has
       fallen (release 1.5, ``eco/handshake.patch``).
     - ``test=reset_pair``: 366 pairs of core resets of eight and three edges, the second started at every ``clk``
       edge from 0 to 60 cycles after the first, with a write of ``MU_SHIFT`` taken by the node 0 to 5 ``ring_clk``
       cycles after the first reset. It fails on the 1.4 RTL (``make handshake-reset-pair-1.4``), and the planted
       fault ``dr27_indication_on_old_acknowledge`` fails it
