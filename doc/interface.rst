COYPU-RCB interface
===================

This page gives what you see at the ports and registers of COYPU-RCB, in enough detail to verify the block from outside.
Arithmetic, formats and the update engine's rules are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.475 GHz in func (1.55 GHz in releases 1.3 and later), 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - Register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Ring node reset, active low
   * - ``sb0_valid``, ``sb1_valid``
     - in
     - 1
     - ``clk``
     - west
     - Subband sample valid
   * - ``sb0_i``, ``sb0_q``, ``sb1_i``, ``sb1_q``
     - in
     - 12
     - ``clk``
     - west
     - Subband samples, one complex sample a cycle each
   * - ``ref_strobe``
     - in
     - 1
     - ``clk``
     - west
     - Reference valid, one cycle in 16
   * - ``ref_data``
     - in
     - 14
     - ``clk``
     - west
     - Reference sample
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - Output valid
   * - ``out_sample``
     - out
     - 56
     - ``clk``
     - east
     - Four 14-bit output samples, phase ``p`` in bits ``14p+13:14p``, zero while ``out_valid`` is low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - south
     - Ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - south
     - Ring words to the next node, data zero while valid is low
   * - ``scan_en``
     - in
     - 1
     - ``clk`` in shift
     - south
     - Scan shift enable, held low in func
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk`` in shift
     - south
     - Scan chain ends

Inputs are sampled on the rising edge of their clock, and outputs change after it. The output samples and their timing
follow from the data path in :doc:`specification`. Phase 0 of output ``k + 4`` leaves 14 cycles after sample ``k`` is
registered, and the four extra cycles are the interpolator's group delay.

Register ring
-------------

The four instances on the ASIC form one daisy chain. The master drives ``ring_in`` of the first instance and receives
``ring_out`` of the last one. A node knows its place from the packets, so no strap pins are needed.

Packets
~~~~~~~

Every packet is two consecutive words with valid high, a header and a data word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 15:14
     - ``01`` read, ``10`` write
     - ``11``
   * - 13:12
     - hop count, the number of nodes to pass before the addressed one
     - zero
   * - 11:10
     - zero
     - status: ``00`` OK, ``01`` BUSY, ``10`` RESET, ``11`` ERROR
   * - 9:8
     - zero
     - zero
   * - 7:0
     - register address
     - register address of the request

The data word of a write request holds the write data. The data word of a read request is ignored. The data word of a
response holds the read data for a read with status OK, and zero otherwise.

A node forwards every word one ``ring_clk`` cycle after it receives it. It decrements the hop count of a request whose count
is not zero, and passes responses unchanged. It takes a request whose hop count is zero off the ring, performs it, and sends
its response when the access is done. A packet whose header type is ``00`` is dropped.

Only one request may be outstanding on the whole ring. The master sends the next request only after the response to the last
one has returned, or after 256 ``ring_clk`` cycles without one. Because the ring has no back-pressure, a request sent while
another is open can collide with a response and be lost.

Statuses
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - OK
     - The access was performed
   * - BUSY
     - A command or memory access was refused because a running command holds the resource; nothing was done
   * - RESET
     - The core is in reset, or has been reset since the node last saw it; nothing was done and all core state is at its reset
       value
   * - ERROR
     - Unknown address, write to a read-only register, unknown command value, or training without a record; nothing was done

A request that is refused for two reasons gets ERROR ahead of BUSY when the error is an unknown address, a write to a
read-only register, a ``COMMAND`` value of 0, a ``MEM_COMMAND`` value of 0 or 3, ``MEM_SELECT`` at 3 or a write to the
log. A training command without a record is refused with BUSY while a command runs.

Registers
---------

All registers are 16 bits wide and live in the ``clk`` domain. Unlisted bits read as zero and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5243
     - Block identifier
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``CAPTURE_BUSY``, [1] ``TRAIN_BUSY``, [2] ``SELECT_BUSY``, [3] ``RECORD_VALID``, [4] ``REALIGNED`` (sticky,
       write 1 to clear), [5] ``TRAIN_DONE`` (sticky, write 1 to clear). From release 1.1 also [6] ``OUT_CLIPPED``,
       [7] ``EQ_CLIPPED``, [8] ``INTERP_CLIPPED``, [9] ``TAP_CLIPPED`` (each sticky, write 1 to clear, see below)
   * - 0x02
     - ``REF_DELAY``
     - RW
     - 0
     - [3:0] delay of the reference strobe, in cycles
   * - 0x03
     - ``MU_SHIFT``
     - RW
     - 0
     - [3:0] step size exponent, ``mu = 2**-MU_SHIFT``
   * - 0x04
     - ``TRAIN_CONFIG``
     - RW
     - 0
     - [3:0] ``TARGET_SET``, [7:4] ``START_SET``, [8] ``LOAD``
   * - 0x05
     - ``COMMAND``
     - WO
     -
     - [1:0] command: 1 capture, 2 train, 3 select set; [7:4] set for select. Value 0 is an ERROR. Reads as 0
   * - 0x06
     - ``ACTIVE_SET``
     - RO
     - 0
     - [3:0] last selected set, [4] set when a stored set is active (clear while the reset taps are active)
   * - 0x07
     - ``UPDATES``
     - RO
     - 0
     - [7:0] updates performed by the running or last training run
   * - 0x08
     - ``MEM_SELECT``
     - RW
     - 0
     - [1:0] memory: 0 snapshot, 1 tap store, 2 update log. With 3, a ``MEM_COMMAND`` is an ERROR
   * - 0x09
     - ``MEM_ADDR``
     - RW
     - 0
     - [10:0] address. Snapshot: record cycle ``t`` (bank ``t mod 8``, word ``t div 8``). Tap store: [6:0]. Log: [7:0].
       The access ignores the bits above
   * - 0x0A
     - ``MEM_COMMAND``
     - WO
     -
     - [1:0]: 1 read the word into ``MEM_RDATA``, 2 write ``MEM_WDATA`` to the word. Values 0 and 3 and a write to the
       log are an ERROR. Reads as 0
   * - 0x0C to 0x0F
     - ``MEM_WDATA0`` to ``MEM_WDATA3``
     - RW
     - 0
     - Write word bits 15:0, 31:16, 47:32, 63:48
   * - 0x10 to 0x13
     - ``MEM_RDATA0`` to ``MEM_RDATA3``
     - RO
     - 0
     - Read word bits 15:0, 31:16, 47:32, 63:48, loaded before the response to the read returns

Overrange flags
~~~~~~~~~~~~~~~

Release 1.1 adds four sticky flags to ``STATUS`` that tell you whether the block reached full scale. In release 1.0
these bits read as zero. A flag is set by the core, cleared by a write of 1 to its bit, and cleared by a core reset. A
ring reset leaves it as it is. A full-scale code is 8191 or -8192 for a 14-bit value and 524287 or -524288 for a 20-bit
tap part. Every result at full scale sets its flag, whether the rounding step clipped it or the exact value lay there.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
   * - 6
     - ``OUT_CLIPPED``
     - an output sample leaves with ``out_valid`` high and any of its four phases at full scale
   * - 7
     - ``EQ_CLIPPED``
     - an equalizer output (I or Q, either subband) is at full scale for a sample whose own subband valid bit was high
   * - 8
     - ``INTERP_CLIPPED``
     - any output of either interpolator (phase 0 I, phase 1 I and Q, phase 2 Q, phase 3 I and Q) is at full scale,
       whatever the valid bits
   * - 9
     - ``TAP_CLIPPED``
     - an update of a training run writes back a tap whose real or imaginary part is at full scale. The pass ahead of
       the first update, which only keeps or loads the start taps, does not count

A write to ``STATUS`` clears every sticky bit that it holds at 1 in one clock edge, and leaves the bits written as 0
alone. When a flag's event and its clearing write fall on the same edge, the flag stays set, so that no event is lost.
The same holds for ``REALIGNED`` and ``TRAIN_DONE``. The specification gives the edge at which each event sets its flag.

Writes to ``STATUS``, ``REF_DELAY``, ``MU_SHIFT``, ``TRAIN_CONFIG`` and ``MEM_*`` are always accepted. A training run samples ``MU_SHIFT``
and ``TRAIN_CONFIG`` when it starts. A change of ``REF_DELAY`` takes effect in the cycle after the write and can realign the parity of ``k``.

Shared resources
----------------

The core runs one command at a time, and every meeting of requests on one resource has a fixed outcome.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Any command while capture, training or a set switch runs
     - The new command is refused with BUSY
   * - Firmware access to the snapshot banks during capture or training
     - Refused with BUSY
   * - Firmware access to the tap store during training or a set switch
     - Refused with BUSY
   * - Firmware read of the update log during training
     - Refused with BUSY
   * - Training command with no complete record since the last core reset
     - Refused with ERROR
   * - Subband traffic during a set switch
     - Not affected; every output uses exactly one set, switched at one sample boundary
   * - Subband traffic during capture or training
     - Not affected
   * - Write to ``REF_DELAY`` during capture
     - Accepted. Strobes that enter the delay after the write pair at the new delay, and a strobe already inside it
       pairs at its old delay, at its new delay, at both or at neither
   * - A write of 1 to a sticky ``STATUS`` bit on the edge at which its event sets it (release 1.1 flags, ``REALIGNED``,
       ``TRAIN_DONE``)
     - The bit stays set. A write of 0 to the bit never changes it
   * - A read of ``STATUS`` on the edge at which an event sets a sticky bit
     - The read returns the bit as it was before that edge, and the next read shows it set
   * - Clipping traffic or training while the core leaves a reset shorter than 24 cycles
     - Results formed from samples of before the reset can still set ``INTERP_CLIPPED`` (and, after resets shorter than
       16 cycles, the other data-path flags). Hold ``rst_n`` low for at least 24 ``clk`` cycles, or clear the flags after
       the reset, where this matters
