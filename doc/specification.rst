COYPU-RCB specification
=======================

COYPU-RCB recombines the two subbands of one oscilloscope input channel into a single stream of 5.9 GS/s and equalizes
each subband with complex taps that it trains itself. It is one flat hard macro on ASAP7 (level ``coypu_rcb``), clocked
at 1.475 GHz (0.678 ns) at SS, 0.63 V, 100 C, and at 1.55 GHz (0.645 ns) in releases 1.3 and later. The digitizer ASIC
carries four instances, one per input channel, joined by a daisy-chained register ring.

The RTL is frozen at commit 9e53ca9 with ``TAPS = 7``, and the outline with it: a die of 203.04 x 137.70 um
(27,958 um2) with the core at (0.54, 1.08) to (202.50, 136.62) um. ``TAPS`` was set from two routed placements of the
full design, 74,437 standard cells at ``TAPS = 6`` and 82,873 at ``TAPS = 7``, the latter nearer the planned 80,000. The
earlier freeze at ``TAPS = 6`` was reopened for that, and for the step stage described under "Loop and timing". After the
freeze an RTL change needs a reason from a report, a review or a failing test.

Release 1.0 is that frozen RTL. Release 1.1 adds the overrange flags (see "Overrange flags" below) as a functional ECO on
the routed 1.0 layout, so its RTL change stands as a patch on the 1.0 sources and not in ``rtl/``.

This document fixes every word width, format and rule that the RTL, the reference model and the testbench share. The
ports and registers as seen from outside are in :doc:`interface`, and the physical plan is in :doc:`floorplan`.

Number formats
--------------

All data words are two's complement. Two operators are used wherever this document rounds or saturates:

``rne(x, s)``
   ``x / 2**s`` rounded to the nearest integer, ties to the even integer. With ``q = floor(x / 2**s)`` and
   ``r = x - q * 2**s``, the result is ``q + 1`` when ``r > 2**(s-1)``, or when ``r == 2**(s-1)`` and ``q`` is odd, and
   ``q`` otherwise. ``rne(x, 0)`` is ``x``.

``sat(x, n)``
   ``x`` clamped to the ``n``-bit signed range ``[-2**(n-1), 2**(n-1) - 1]``.

These are the only rounding points in the design: the equalizer output, the interpolator output, the final sum and the
20-bit tap update. Every other operation is exact, so the RTL and the reference model agree bit for bit.

.. list-table:: Word widths
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Subband sample I, Q (``sb0_i`` and so on)
     - 12
     - integer
   * - Active tap, real and imaginary part
     - 12
     - value / 2**10 (1024 is unity)
   * - Trained tap
     - 20
     - value / 2**18; its upper 12 bits are the active tap
   * - Equalizer output I, Q
     - 14
     - same scale as the input samples
   * - Interpolator coefficient
     - 16
     - value / 2**14
   * - Interpolator output
     - 14
     - same scale as the input samples
   * - Output sample (``out_sample``, each phase)
     - 14
     - same scale as the input samples
   * - Reference sample (``ref_data``)
     - 14
     - same scale as the input samples

Data path
---------

Both subbands pass through the same chain of units, which runs west to east across the die. The index ``k`` counts input
cycles: sample ``k`` is the one that the input port register loads at clock edge ``k``.

Input samples
~~~~~~~~~~~~~

A subband sample whose valid bit (``sb0_valid`` or ``sb1_valid``) is low enters the equalizer and the snapshot as zero, in
both I and Q. Every stage and the parity of ``k`` advance on every cycle, valid or not, so the filters never stall.

Equalizer
~~~~~~~~~

Each subband has a complex FIR of ``TAPS`` taps (the sizing parameter, 7 in this design, 3 to 8 accepted). With tap
``w_i = a_i + j b_i`` and sample ``x[k] = I[k] + j Q[k]``, the accumulator is exact and the output is rounded and
saturated::

   acc_re[k] = sum over i of (a_i * I[k-i] - b_i * Q[k-i])
   acc_im[k] = sum over i of (a_i * Q[k-i] + b_i * I[k-i])
   eq_i[k]   = sat(rne(acc_re[k], 10), 14)
   eq_q[k]   = sat(rne(acc_im[k], 10), 14)

The filter is built in transposed form, with the sample broadcast to every tap's multipliers. The product of tap ``i``
reaches the output ``i`` cycles after it is formed.

Tap-set switch
~~~~~~~~~~~~~~

A new tap set takes effect at one sample boundary ``n0``: every equalizer output from ``eq[n0]`` on uses the new set alone,
and every earlier output the old set alone. Because of the transposed form, tap ``i`` changes for the products of samples
``n0 - i`` and later, so tap ``TAPS-1`` changes first and tap 0 last, over ``TAPS`` consecutive cycles. Both subbands switch
at the same ``n0``.

Interpolator
~~~~~~~~~~~~

Each subband's I and Q pass through a quarter-band interpolator that raises the rate fourfold. Its prototype has 31 taps,
symmetric about tap 15, with ``h[15] = 16384`` (unity) and zeros at taps 3, 7, 11, 19, 23 and 27. The output of input cycle
``k`` has four phases ``p = 0 .. 3``. Phase 0 is the centre tap alone, a pure delay of four cycles. Phases 1 to 3 each have
eight taps::

   z_0[k] = x[k-4]
   z_p[k] = sat(rne(sum over j = 0..7 of c_p[j] * x[k-j], 14), 14)        for p = 1, 2, 3

where ``x`` is ``eq_i`` or ``eq_q``. The coefficients are a Kaiser-windowed sinc (beta 4) rounded to 16 bits:

.. list-table:: Interpolator coefficients ``c_p[j]``
   :header-rows: 1

   * - p
     - j = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1
     - -87
     - 463
     - -1420
     - 4586
     - 14638
     - -2424
     - 833
     - -228
   * - 2
     - -209
     - 887
     - -2612
     - 10114
     - 10114
     - -2612
     - 887
     - -209
   * - 3
     - -228
     - 833
     - -2424
     - 14638
     - 4586
     - -1420
     - 463
     - -87

The four cycles of delay in phase 0, and the matching taps of the other phases, are the filter's group delay. Only the
branches that the mixers use are built: phase 0 of I, phase 2 of Q, and phases 1 and 3 of both.

Mixer and sum
~~~~~~~~~~~~~

Each subband is moved to its place in the output band by a constant mixer, sb0 to one eighth and sb1 to three eighths of
the 5.9 GS/s output rate, and the real parts are summed. With ``s = (-1)**k`` and the constant ``C = 23170`` (1/sqrt(2) with
15 fraction bits), the exact sums ``X_p`` and the output phases are::

   X_0 = 32768 * ( z0_0[k] + z1_0[k])                      (I parts)
   X_1 = C     * ( z0_1[k] - y0_1[k] - z1_1[k] - y1_1[k])
   X_2 = 32768 * (-y0_2[k] + y1_2[k])                      (Q parts)
   X_3 = C     * (-z0_3[k] - y0_3[k] + z1_3[k] - y1_3[k])
   out_p[k] = sat(rne(s * X_p, 15), 14)

Here ``z0_p`` and ``y0_p`` are phase ``p`` of sb0's interpolated I and Q, and ``z1_p`` and ``y1_p`` those of sb1. Output
phase ``p`` occupies ``out_sample[14p+13:14p]``, and phase 0 is the earliest in time.

Parity of k
~~~~~~~~~~~

The parity ``P[k]`` (``s = +1`` when it is 0) is aligned to the reference strobe, so that every reference instant falls on
an even ``k`` after every reset. The strobe is delayed by ``REF_DELAY`` cycles (see Reference path below). When the delayed
strobe pairs with sample ``k``, ``P[k] = 0``. Otherwise ``P[k]`` is the complement of ``P[k-1]``. After a core reset the first
sample has ``P = 0``. When a delayed strobe forces ``P[k] = 0`` where the complement would have been 1, the sticky bit
``STATUS.REALIGNED`` is set. With strobes every 16 cycles this happens at most once after each reset or change of
``REF_DELAY``.

Output valid
~~~~~~~~~~~~

``out_valid`` for output ``k`` is the AND of ``sb0_valid`` and ``sb1_valid`` of sample ``k-4``, the sample whose path
through equalizer tap 0 and the interpolator's centre tap forms phase 0. ``out_sample`` is zero while ``out_valid`` is low.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The latency counts the path through equalizer tap 0 and the interpolator's centre tap. The delay lines of both filters are
group delay and are not counted. Sample ``k`` is loaded by the input port register at edge ``k``. Phase 0 of output
``k + 4`` (which is formed from sample ``k``) is loaded by the output port register at edge ``k + 4 + 14``, so the latency is
14 cycles, identical for all four output phases.

.. list-table:: Pipeline stages after the input port register
   :header-rows: 1

   * - Unit
     - Stages
     - Contents
   * - Equalizer
     - 6
     - zeroing of invalid samples, broadcast copies, products, complex sum, transposed accumulate, round and saturate
   * - Interpolator
     - 4
     - products and sum in 3 stages, round and saturate (phase 0 adds the 4 cycles of group delay)
   * - Mixer and sum
     - 3
     - products and subband sum in 2 stages, final round and saturate
   * - Output port register
     - 1
     -
   * - Total
     - 14
     - two stages spare against the limit of 16

Reference path and capture
--------------------------

Reference path
~~~~~~~~~~~~~~

``ref_data`` is valid in the cycle of ``ref_strobe``, one cycle in 16 in normal operation. Both are registered at the port,
then delayed by ``REF_DELAY`` cycles (0 to 15). The delayed strobe pairs its reference with the subband sample registered in
the same cycle, that is, a strobe registered with sample ``k`` pairs its reference with sample ``k + REF_DELAY``. The paired
sample always has ``P = 0``, so at every reference instant the recombined phase-0 output is
``+(eq0_i + eq1_i)`` of that sample, a tap-weighted sum of subband inputs alone.

``REF_DELAY`` selects a tap of the strobe's shift register. A strobe that is inside the delay when ``REF_DELAY`` changes
therefore pairs with the sample at its old delay, at its new delay, at both or at neither.

Snapshot word
~~~~~~~~~~~~~

.. list-table:: Snapshot word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - sb0 I (zero when ``sb0_valid`` is low)
   * - 23:12
     - sb0 Q (zero when ``sb0_valid`` is low)
   * - 35:24
     - sb1 I (zero when ``sb1_valid`` is low)
   * - 47:36
     - sb1 Q (zero when ``sb1_valid`` is low)
   * - 61:48
     - delayed reference, zero when the delayed strobe is low
   * - 62
     - delayed strobe
   * - 63
     - sample valid, the AND of ``sb0_valid`` and ``sb1_valid``

Capture
~~~~~~~

The capture command waits for the first delayed strobe that pairs with the sample loaded one edge before the edge that
performs the command, or with any later sample, and starts on the following cycle. It then writes one word on every
cycle for 2,048 cycles. Record cycle ``t`` (0 to 2047) goes to bank ``t mod 8``, word ``t div 8``, so eight consecutive
cycles can be read in one cycle. With strobes every 16 cycles the references sit at record cycles 15, 31 and so on up to
2,047, and the regressor window of every update lies inside the record. A capture clears ``STATUS.RECORD_VALID`` on the
edge that performs the command and sets it when the last word is written. A capture waits for a strobe indefinitely; a
core reset ends it.

Update engine
-------------

The update engine runs exact sequential normalized LMS over the captured record. It makes one update per reference, 128 per
record, and each error uses the taps written back by the previous update.

Regressor and prediction
~~~~~~~~~~~~~~~~~~~~~~~~

Update ``j`` (0 to 127) uses record cycle ``t = 16 j + 15``. Its regressor has ``4 * TAPS`` values of 13 bits, for both
subbands and ``i = 0 .. TAPS-1``:

* ``u = +I[t-i]`` pairs with the real part ``a_i``,
* ``u = -Q[t-i]`` pairs with the imaginary part ``b_i``.

The sign of ``Q`` follows from the real part of ``w x``, which is ``a I - b Q``, and 13 bits hold ``-(-2048)``. All eight
words ``t - 7 .. t`` share word address ``2 j + 1`` in banks 0 to 7, so one read returns the whole window.

With ``W`` the 20-bit trained taps and ``w = floor(W / 2**8)`` their upper 12 bits::

   y = sum of u * w                    (exact, 29 bits for TAPS = 8)
   e = r * 2**10 - y                   (exact, 30 bits, no saturation)
   P = sum of u * u                    (exact, unsigned, 28 bits)

where ``r`` is the delayed reference stored in word ``t``. The sign of the prediction is that of the mixer at the reference
instant, which the parity alignment holds at +1.

Reciprocal
~~~~~~~~~~

``P`` is normalized to ``P = m * 2**E`` with the mantissa ``m`` in [1, 2) and ``E`` from 0 to 27. The mantissa is kept with
15 fraction bits, ``M16 = floor(P * 2**(15-E))`` (32768 to 65535). A 32-entry seed table addressed by the top five fraction
bits, ``index = M16[14:10]``, gives ``r0``, the reciprocal of the interval's midpoint with 15 fraction bits,
``round(2**15 * 64 / (65 + 2 index))``. One Newton-Raphson iteration, ``r1 = r0 (2 - m r0)``, is computed as::

   t1 = floor(M16 * r0 / 2**15)          (17 bits)
   d  = 65536 - t1                        (17 bits)
   r1 = floor(r0 * d / 2**15)             (16 bits, unsigned)

.. list-table:: Seed table ``r0[index]``
   :header-rows: 1

   * - index
     - 0 .. 7
     - 8 .. 15
     - 16 .. 23
     - 24 .. 31
   * - values
     - 32264 31301 30394 29537 28728 27962 27236 26546
     - 25891 25267 24672 24105 23564 23046 22550 22075
     - 21620 21183 20764 20361 19973 19600 19240 18893
     - 18559 18236 17924 17623 17332 17050 16777 16513

The reciprocal ``1/P`` is ``r1 * 2**(-15-E)``, within 2**-11.9 relative error of the true value. Because ``P`` does not
depend on the taps, the power and the reciprocal are computed ahead of the loop.

Step and tap update
~~~~~~~~~~~~~~~~~~~

The step size is ``mu = 2**(-MU_SHIFT)``, with ``MU_SHIFT`` from 0 to 15. The step and the tap update are::

   step  = e * r1                                           (exact, 46 bits)
   W_new = sat(W + rne(step * u, 7 + MU_SHIFT + E), 20)      for each of the 4 * TAPS taps

The shift of 7 converts the error's scale (2**-10 of a sample) and the reciprocal's 15 fraction bits to the 20-bit taps'
scale (2**-18). The step is zero, and the taps are written back unchanged, when any of these holds:

* ``P`` is zero,
* the strobe bit of word ``t`` is clear,
* the valid bit of any word in the window ``t - TAPS + 1 .. t`` is clear.

Such an update still counts, is logged and is stamped.

Loop and timing
~~~~~~~~~~~~~~~

The prediction products, error, step, deltas and write-back form one loop, which pipelining cannot open. Its length is at
most 15 cycles, so that the record's 128 updates and the first update's lead finish within 2,048 cycles of the training
command. The cycle in which the core performs the write to ``COMMAND`` is cycle 0 of the run. Each update records the cycle
of its write-back as a 12-bit stamp in the log.

The loop takes ``TAPS + 6`` cycles, 13 at ``TAPS = 7`` and 14 at the largest size, and a record of 128 updates trains in
1,697 cycles at ``TAPS = 7``. In the step, the weighted reference stays in carry-save form and enters the tap products'
tree as two rows, so that no stage holds a carry-propagate add besides the step's final adder.

Starting taps
~~~~~~~~~~~~~

``TRAIN_CONFIG.LOAD`` chooses the taps of the first update. At 0 the run continues from the retained 20-bit taps of the last
run. At 1 it loads the set ``TRAIN_CONFIG.START_SET`` from the tap store, each 12-bit tap shifted left by 8 (low bits zero),
so that a stored calibration can be refined. The load counts in the first update's lead. After a core reset the retained taps
are ``W = 1024 * 2**8`` on the real part of tap 0 of both subbands and zero elsewhere.

End of a run
~~~~~~~~~~~~

After update 127, the upper 12 bits of the trained taps are written to the tap set ``TRAIN_CONFIG.TARGET_SET``. Words
``TAPS`` to 7 of that set keep their contents. The new set becomes active only when firmware selects it.
``STATUS.TRAIN_DONE`` is then set and ``UPDATES`` reads 128.

Update log
~~~~~~~~~~

.. list-table:: Log words of update ``j``
   :header-rows: 1

   * - Address
     - Bits
     - Contents
   * - ``2 j``
     - 31:12
     - ``e[29:10]``, the upper 20 bits of the error
   * - ``2 j``
     - 11:0
     - stamp, clk cycles from cycle 0 of the run to the write-back of this update's last tap group, modulo 4096
   * - ``2 j + 1``
     - 31:0
     - ``step[45:14]``, the upper 32 bits of the step (zero for a zero step)

Overrange flags
---------------

From release 1.1, four sticky bits of ``STATUS`` record that a result reached full scale (see :doc:`interface` for the
register). A result at full scale is one that ``sat`` leaves at its most positive or most negative code, 8191 or -8192 for
the 14-bit results and 524287 or -524288 for a 20-bit tap part. An exact result on that code counts the same as a clipped
one. Each flag watches the registered results of one unit and is set at a fixed edge, counted as under "Pipeline and
latency" from the edge ``k`` that loads sample ``k`` into the input port register.

.. list-table:: Events and the edges that set the flags
   :header-rows: 1

   * - Flag
     - Event
     - Set at edge
   * - ``EQ_CLIPPED``
     - The equalizer output of sample ``k`` (loaded at edge ``k + 6``), I or Q, is at full scale, and the valid bit of
       sample ``k`` of the same subband was high
     - ``k + 8``
   * - ``INTERP_CLIPPED``
     - One of the six interpolator outputs that form output ``k + 4`` (loaded at edge ``k + 14``, both subbands) is at full
       scale. Phase 0 I is the equalizer output of sample ``k``, phases 1 to 3 also need samples up to ``k + 4``. The
       valid bits are not looked at
     - ``k + 16``
   * - ``OUT_CLIPPED``
     - Output ``k + 4`` is loaded by the output port register at edge ``k + 18`` with ``out_valid`` high and one of its four
       phases at full scale
     - ``k + 19``
   * - ``TAP_CLIPPED``
     - The write-back at edge ``w`` of one tap group of an update writes a real or imaginary part at full scale. The
       pass ahead of the first update, which keeps or loads the start taps, is no update. A tap part that stays at full
       scale is written back by every update, so it sets the flag each time
     - ``w + 2``

An update writes its taps back in ``TAPS`` groups on consecutive edges, group ``g`` holding tap ``g`` of both subbands
(sb0 real, sb0 imaginary, sb1 real, sb1 imaginary), and group ``TAPS - 1`` last. ``TRAIN_DONE`` is set at edge ``w + 2``
after the write-back ``w`` of the last group of update 127, so ``TAP_CLIPPED`` from that write-back and ``TRAIN_DONE``
are set on the same edge. ``REALIGNED`` is set at edge ``e + REF_DELAY + 2`` for a strobe loaded into the input port
register at edge ``e``, while ``REF_DELAY`` keeps one value from edge ``e`` on.

A stored tap of -2048 loads as -524288, which is full scale, while +2047 loads as 524032, which is not. Update 0 writes
such a loaded tap back even when its step is zero, so a run that starts from a stored -2048 sets ``TAP_CLIPPED``.

The watched registers of the data path have no reset. A core reset of at least 24 cycles flushes every result that
depends on samples from before the reset out of them while the flags are still held clear, so no flag is set by such a
result. After a shorter reset ``INTERP_CLIPPED``, which ignores the valid bits, can still be set by the last of them, up
to edge ``R + 24`` for a reset that begins at edge ``R``, just as the first outputs after a short reset can still hold
samples from before it. ``EQ_CLIPPED`` and ``OUT_CLIPPED`` watch valid results alone, so they can see such results only
after a reset shorter than 16 cycles, like the outputs themselves.

A write to ``STATUS`` is always accepted and is performed on one edge. It clears each sticky bit (``REALIGNED``,
``TRAIN_DONE`` and the four flags) whose data bit is 1, except a bit whose event sets it on that same edge, which stays
set. Bits written as 0 keep their value. A read of ``STATUS`` is also performed on one edge and returns the value that
the bits held before it, so a flag set on that edge shows in the next read. A core reset clears the flags and a ring
reset leaves them.

The model gives, for every stimulus and training case, which flags the case sets, so the testbench can check them after
each case.

Memories
--------

All ten macros are single-port kit SRAMs, one access a cycle with read data the cycle after, each behind its own wrapper.
The kit's Liberty for them is typical only, so sign-off derates them by 10% and every figure that rests on them is an
estimate.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Words x bits
     - Contents
   * - Snapshot banks 0 to 7
     - ``fakeram_256x64``
     - 256 x 64
     - A 2,048-cycle record, record cycle ``t`` in bank ``t mod 8``, word ``t div 8``
   * - Tap store
     - ``fakeram7_128x64``
     - 128 x 64
     - 16 tap sets of eight words, set ``s`` word ``i`` at address ``8 s + i``
   * - Update log
     - ``fakeram7_256x32``
     - 256 x 32
     - Two words for each update of the last run

A tap word holds tap ``i`` of both subbands: sb0 real in bits 11:0, sb0 imaginary in 23:12, sb1 real in 35:24 and sb1
imaginary in 47:36. Bits 63:48 are stored as zero, whatever firmware writes, and read as zero. Only words 0 to
``TAPS-1`` of a set are used. The snapshot banks are written by capture and by firmware, and read by training and by
firmware. The tap store is read by the set switch, by a training run that loads its start set, and by firmware, and it
is written by training and by firmware. The update log is written by training and read by firmware.

Macro clock gates
~~~~~~~~~~~~~~~~~

From release 1.4 on, each wrapper clocks its macro through its own integrated clock gate, so that a macro sees a rising
edge only in a cycle in which it is enabled. The macro's chip enable is the unit's registered request enable (the
wrapper's ``enable`` input), and the same signal is the gate's enable. The gate latches its enable while ``clk`` is low
and passes the next rising edge, so it passes exactly the edge at which the macro samples a high chip enable. An edge at
which the chip enable is low does nothing in the macro, so holding it back changes no word, no read output and no port,
cycle for cycle. The read-data register keeps its own gate, which opens in the cycle after a read as before.

.. list-table:: Macro clock gate
   :header-rows: 1

   * - Condition
     - Macro clock
   * - ``scan_en`` low, request enable high
     - Passes the edge, and the macro reads or writes
   * - ``scan_en`` low, request enable low
     - Held low, and the macro keeps its word and its read output
   * - ``scan_en`` high
     - Held low, whatever the request enable

The gate has no reset of its own and follows the request enable. The snapshot and the tap store clear their request
enables on the first edge of a core reset. The log loads its request enable from its sources, which are cleared on that
edge, so it falls one edge later. A snapshot bank or the tap store can therefore still perform, on the first edge of the
reset, an access that was requested before it, and the log on the second edge. From the third edge of a core reset on no
macro is clocked until the core issues a new request, and the first request after the reset is clocked like any other.
This is the behaviour of the ungated macros described under "Core reset alone". A ring reset does not reach the
memories, so a firmware access that the core has accepted is completed and its macro is clocked as usual.

While ``scan_en`` is high the macros are held off. Each request enable register is a scan flop, and with the macros
clocked its shifted values would write words at random addresses, as they did up to release 1.3. Held off, the macros
keep every word through the shift itself, and they draw no clock power in it. The macros are not in the chains, so scan
coverage is the same either way.

Every edge with ``scan_en`` low clocks a macro whose request enable holds a 1, whether it is a capture edge or the first
edge after the last shift. The macro then performs the access that its request registers hold. The core reset
synchronizer is built of scan flops without an asynchronous reset, so a core reset takes hold only at the fourth edge
after the shift, and until then the logic runs on from its shifted state and can issue further accesses, even with
``rst_n`` held low. The memory contents are therefore undefined after any scan test, and a core reset must follow it
before functional traffic. A tester that must keep the contents holds ``rst_n`` low and makes its last shift load 0
into every macro request enable, into the two sources of the log's request enable (the training log write and the
firmware log read) and into the core reset synchronizer's two flops and distribution register in their reset state.

Commands
--------

Firmware starts work through ``COMMAND`` (see :doc:`interface`). The core runs one command at a time. A command or a memory
access that needs a resource that a running command holds is refused with the status BUSY and has no effect.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Holds
     - Action
   * - Capture
     - snapshot banks
     - Records 2,048 cycles after the next delayed strobe, as described above
   * - Train
     - snapshot banks, tap store, update log
     - Runs 128 updates over the record and writes the target set. Refused with the status ERROR when no complete record
       has been captured since the last core reset
   * - Select set
     - tap store
     - Reads words 0 to ``TAPS-1`` of the set into shadow registers, then switches both equalizers at one sample boundary

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.678 ns in func (0.645 ns in releases 1.3 and later), 10 ns in shift
     - Data path, update engine, memories, registers
   * - ``ring_clk``
     - 10 ns in both modes
     - Register ring node

``ring_clk`` is asynchronous to ``clk`` in the functional mode. The handshake assumes that ``clk`` is at least as fast as ``ring_clk``, which
holds in both modes. The configuration and status registers live in the ``clk``
domain. The ring node reaches them through a four-phase request and acknowledge handshake with two-stage synchronizers. The
request's write flag, address and data are held stable from before the request rises until the acknowledge is seen, and
the response's status and data from before the acknowledge rises until the request falls.

The node raises its request on the ``ring_clk`` edge after the one that loads the request's data word. The core performs
the access, and samples the register that a read returns, on the sixth ``clk`` edge after that ``ring_clk`` edge, where
a ``clk`` edge that coincides with it counts as the first, or one edge later as the synchronizer resolves. The outcome
of a ``STATUS`` write or read that meets a flag event, and the effect of ``REF_DELAY`` and of each command, count from
this edge.

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low and asynchronous at the pin. Each passes
through two synchronizer flops and one distribution register in its own clock domain and is then used as a synchronous
reset. The clock must run during a reset, and a reset must last at least three edges of it. The domain is in reset from
the fourth rising edge after its pin falls up to and including the third rising edge after it rises, and its logic takes
its first input at the fourth rising edge after the pin rises.

``ring_clk`` may start after ``clk``. The data path runs while ``ring_clk`` is stopped, and the ring node works once
``ring_clk`` runs and a ring reset has been applied with it running.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the data path's valid bits, the registers, the running command, ``RECORD_VALID`` and the retained taps,
and sets the active taps to unity (real part of tap 0 at 1024, all else zero). The SRAM contents are kept. While the core is
in reset, ``out_valid`` is low and the subband and reference inputs are ignored.

The filter delay lines and pipeline registers have no reset. While the core is in reset the input valid bits are held low,
so zeros enter the filters, and a reset of at least 16 ``clk`` cycles leaves every filter history at zero. After a shorter
reset the first 16 valid outputs may still hold samples and products from before the reset. A core reset must last at
least three ``clk`` edges (see "Clocks and resets"), and every control state is defined after such a reset, however soon
it follows another.

The core tells the ring node of each reset by a reset indication, which follows a four-phase handshake with the node's
acknowledge. The core raises the indication when it enters reset, or, if the acknowledge of an earlier indication is still
high, once that acknowledge has fallen. It holds the indication, after the reset, until it sees the acknowledge high, and
then lowers it. From the reset until the node has acknowledged the indication the core accepts no request. While the node
sees the indication raised it answers every request for the core with the status RESET and drops any request it has open.
A request reaches the node, and is open there, from the ``ring_clk`` edge at which the node takes its header. After the
indication falls, the core accepts a request only once it has seen the request low. A command cut by a core reset is
therefore never performed after the reset, and the RESET status tells firmware that all core state is at its reset value.
A short reset that no ``ring_clk`` edge samples is caught the same way, because the indication outlasts it. The one
exception is a memory write that reached an SRAM just before the reset. The SRAM keeps it, although the answer is RESET,
so firmware repeats such a write, which does no harm. A request that reaches the node less than eight ``ring_clk``
cycles after the core leaves its last reset may still be answered with RESET. Any later one is performed.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the node's packet state and handshake. The core keeps running. A request that the core has already
accepted is completed by the core, and its response is lost, so a request cut by a ring reset is performed once or not at
all, never twice. After its reset the node raises a new request only once it has seen the acknowledge low. While the node is
in reset, ``ring_in_valid`` is ignored and ``ring_out_valid`` is low.

Modes and test
--------------

There are two modes. In func both clocks run as above and ``scan_en`` is low. In shift both clocks run at 100 MHz from the
tester, in phase, and the eight scan chains shift. ``scan_en`` holds every register clock gate open through its test-enable pin, and from release 1.4 on it holds every macro clock gate closed (see "Macro clock gates"). The
chains are inserted in the layout and stitched by location. Their lengths are within 10% of each other, and a lockup latch
stands wherever a chain passes from one clock to the other. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low. In the delivered netlist ``scan_out`` carries
the end of each chain, so its value in func is not defined.

Clock gating covers every register group that has an enable, through the ``clock_gate`` wrapper around the kit's
integrated clock gate.

Units
-----

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Function
   * - ``coypu_rcb``
     - Top: port registers, alignment delays, wiring of the units
   * - ``reset_synchronizer``
     - Two synchronizer flops and a distribution register for one reset
   * - ``synchronizer``
     - Two-flop synchronizer for one level signal
   * - ``clock_gate``
     - Wrapper around the kit's integrated clock gate, with test enable
   * - ``reference_align``
     - Reference and strobe delay, parity of ``k``, realignment flag
   * - ``equalizer``
     - Complex transposed FIR with active and shadow taps, one per subband
   * - ``interpolator``
     - Quarter-band interpolator, five filter branches and the centre delay, one per subband
   * - ``recombiner``
     - Mixers, subband sum, final round and saturate
   * - ``snapshot``
     - Capture sequencer, eight bank wrappers, read paths for training and firmware
   * - ``sram_256x64``, ``sram_128x64``, ``sram_256x32``
     - Wrappers around the three kit macros, with a registered read output
   * - ``tap_store``
     - Tap store wrapper access and the set-switch loader
   * - ``update_engine``
     - Training sequencer and the exact NLMS loop
   * - ``reciprocal``
     - Normalization, seed table and Newton-Raphson iteration
   * - ``update_log``
     - Log wrapper access
   * - ``core_registers``
     - Register file, command control and the core side of the handshake
   * - ``ring_node``
     - Packet forwarding and the ring side of the handshake, in ``ring_clk``
