Sepiolite-FFE interface
=======================

``ffe_lane`` equalizes the receive samples of one retimer lane. In every
cycle of the 1.0 GHz ``clk`` it takes 32 samples of 7 bits from the ADC and,
eight cycles later, returns the 32 PAM4 decisions of those samples as 64 bits
for the PCS gearbox. Thresholds, levels, step size, tap enables and freeze
are registers of one slice of a 32-slice register ring on the asynchronous
125 MHz ``ring_clk``. The same slice reads back tap integrators, capture
buffer rows and the adaptation round count. Behaviour inside the block is
given by the Sepiolite-FFE block specification, which decides wherever this
page seems to differ from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - south
     -
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - west
     - none
     - compute-domain reset, active low
   * - ``adc_valid``
     - in
     - 1
     - south
     - ``clk``
     - the ADC bits of this cycle are samples
   * - ``adc_data``
     - in
     - 224
     - south
     - ``clk``
     - slot ``s`` at bits ``7s+6..7s`` carries sub-channel ``bitrev5(s)``
   * - ``dec_valid``
     - out
     - 1
     - south
     - ``clk``
     - ``dec_data`` holds the decisions of one cycle
   * - ``dec_data``
     - out
     - 64
     - south
     - ``clk``
     - bits ``2k+1..2k`` are the decision of sub-channel ``k``
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     - register ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - west
     - none
     - ring-domain reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - west
     - ``ring_clk``
     - frame from the previous slice
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - west
     - ``ring_clk``
     - frame to the next slice
   * - ``scan_en``
     - in
     - 1
     - west
     - static
     - scan shift enable and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - west
     - see `Modes`_
     - bits ``2t+1..2t`` are the chains of tile ``t``, bits 16 and 17 the
       top's ``clk`` chains, bit 18 its ``ring_clk`` chain

Samples are 7-bit two's complement. ``bitrev5(s)`` reverses the five bits of
the slot number, so slot 1 carries sub-channel 16 and slot 2 sub-channel 8.
Sub-channel ``k`` of cycle ``n`` is symbol ``32n + k`` of the stream, and
sub-channel 0 is the earliest in time. A decision is the PAM4 level index,
0 for the lowest level and 3 for the highest. Both reset pins may change at
any time, because each passes a two-flop synchronizer in its own domain.

Port budgets, from the specification's limits:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
   * - ``adc_valid``, ``adc_data``
     - func
     - input delay 400 ps of the 1,000 ps ``clk`` period
   * - ``dec_valid``, ``dec_data``
     - func
     - output delay 500 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - func
     - input delay 45% of the ``ring_clk`` period (3.6 ns)
   * - ``ring_out_valid``, ``ring_out_data``
     - func
     - output delay 45% of the ``ring_clk`` period (3.6 ns)
   * - every other port, and every port in shift
     - func, shift
     - 40% of the period of its clock

Inputs are driven by a ``BUFx2_ASAP7_75t_R``. Outputs drive 10 fF on
``dec_*`` and ``ring_out_*`` and 4 fF elsewhere.

Tile ports
~~~~~~~~~~

``ffe_tile`` is hardened once and placed eight times as ``u_tile_0`` to
``u_tile_7``. Its ports are driven and read only by the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south, centre
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, from a register in the top,
       registered at the pin, so the tile state resets at edge ``x`` when
       the pin was low before edge ``x - 2``
   * - ``win_valid``, ``win_data``
     - in
     - 1, ``7 * WIN``
     - south
     - sample window, sample ``w`` at bits ``7w+6..7w``, oldest first
   * - ``dec_valid``, ``dec_data``
     - out
     - 1, 8
     - south
     - decisions of local sub-channel ``s`` at bits ``2s+1..2s``
   * - ``err_sign``
     - out
     - 4
     - south
     - error sign of local sub-channel ``s`` at bit ``s``
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 18
     - north
     - broadcast configuration write
   * - ``upd_valid``, ``upd_tap``, ``upd_dir``
     - in
     - 1, 4, 8
     - north
     - one update beat, bits ``2s+1..2s`` of ``upd_dir`` for local
       sub-channel ``s``
   * - ``rb_data``
     - out
     - 14
     - north
     - the integrator chosen by the readback select
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - north
     - two scan chains

Tile ``t`` serves sub-channels ``4t`` to ``4t + 3``. With ``TAPS`` = 11 its
window has 14 samples, stream positions ``4t - 8`` to ``4t + 5``, where a
position below 0 is a sub-channel of the previous cycle and a position above
31 one of the next cycle. A window seen at tile edge ``e`` gives its
decisions and error signs after edge ``e + 4``. A configuration write seen
at edge ``e`` takes effect at that edge. An update beat seen at edge ``e`` is
registered at the tile's north edge and moves the integrators at edge
``e + 1``. A moved integrator
is first used by the product registers at edge ``e + 2``. ``rb_data`` is
registered at every edge from the integrator that the readback select held
before that edge, and it is 0 for a tap number of ``TAPS`` or more.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - ``cfg_data`` bits
     - Ring address
   * - 0, 1, 2
     - thresholds ``th0`` to ``th2``
     - 17..0
     - 0, 1, 2
   * - 3 to 6
     - levels ``lvl0`` to ``lvl3``
     - 17..0
     - 3 to 6
   * - 7
     - tap enables, bit ``j`` for tap ``j``
     - ``TAPS - 1``..0
     - 8
   * - 8
     - step
     - 3..0
     - 7
   * - 9
     - readback select, local sub-channel in bits 5..4, tap in bits 3..0
     - 5..0
     - written by an integrator readback
   * - 10
     - freeze, bit 0
     - 0
     - 9, written from the freeze shadow by every transfer
   * - 11 to 15
     - none
     -
     -

While the tile's freeze bit is 1 its error-sign path is held and
``err_sign`` keeps its last value. The top writes no error sign to the
capture buffers while frozen, so this is not seen at the block's ports.
No tile is written, sent a window or sent an update beat while its state is
in reset (see `Resets`_).

Note that step and tap enables have swapped addresses between the tile and
the ring. Reset values are those of the ring registers. After a tile reset
the main tap integrator (tap 2) of each sub-channel holds 4096 (tap 64) and
every other integrator 0.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.0 GHz
     - 125 MHz, asynchronous to ``clk``
     - low
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - high

In ``func`` only the rated 125 MHz of ``ring_clk`` is supported, at any
phase against ``clk``, because the minimum reset lengths (see `Resets`_)
are derived for that frequency.

``scan_en`` is held low in ``func``, where ``scan_in`` is ignored and
``scan_out`` shows the last flop of each chain, with its output delay
guaranteed only in ``shift``. While ``scan_en`` is high,
every clock gate is open and every flop loads from its scan input, so chain
``c`` shifts one bit from ``scan_in[c]`` towards ``scan_out[c]`` at each
rising edge of its clock.
A bit reaches ``scan_out[c]`` after as many edges as the chain has flops, a
number set by scan stitching (about 900 for a tile chain). The resets act
through the functional data path, so they have no effect during a shift. The
functional outputs follow the shifted state and carry no meaning. Functional
behaviour is defined from reset, so ``func`` operation after a shift begins
with both resets held for their minimum lengths.

Samples and decisions
---------------------

Cycle statements count rising edges of ``clk``. A symbol is named by the
edge ``m`` at which its ADC sample is registered at the pins, and a port
value "seen at edge ``e``" is the value just before that edge.

A cycle is accepted when ``adc_valid`` is seen high at edge ``m`` and the
block is ready (see `Programming and readback`_). The 32 decisions of an
accepted cycle are on ``dec_data`` with ``dec_valid`` high after edge
``m + 7``, and the gearbox samples them at edge ``m + 8``. The latency is
therefore 8 cycles against the limit of 11, and the block takes and returns
32 symbols in every cycle with no gap needed. ``dec_valid`` after edge
``m + 7`` is high when cycle ``m`` was accepted and no reset intervened, and
low otherwise. ``dec_data`` holds its last value while ``dec_valid`` is low,
apart from a compute reset. With ``rst_n`` seen low at edge ``e0``,
``dec_data`` reads 0 after edge ``e0 + 2``.
In the testbench, whose inputs of row ``k`` are seen at edge ``k + 1``, the
decisions of row ``k`` are checked in row ``k + 9``.

The equalizer of sub-channel ``k`` uses samples from stream positions
``k + 2`` down to ``k + 3 - TAPS``. A position that falls in a cycle that was
not accepted (``adc_valid`` low, or the block not ready) contributes a zero
sample, and the symbol keeps its latency. With ``TAPS`` = 11 this touches
sub-channels 30 and 31 of the last cycle before a gap and sub-channels 0 to 7
of the first cycle after it. A disabled tap contributes zero.

Register ring
-------------

Frames
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31..27
     - hop count
   * - 26
     - write (1) or read (0)
   * - 25..20
     - register address
   * - 19..0
     - data

At every ``ring_clk`` edge the slice registers the frame on ``ring_in_*``
and forwards it on ``ring_out_*`` with the hop count decremented modulo 32,
so every slice adds one ring cycle. ``ring_out_valid`` is ``ring_in_valid``
one ring cycle later, and ``ring_out_data`` holds its last value while
``ring_out_valid`` is low. Frames may arrive back to back.

A frame that arrives with hop count 0 is consumed by this slice. A consumed
write is applied and forwarded unchanged apart from the hop count, which
leaves as 31. A consumed read is forwarded with its data field replaced by
the register's value before the consuming edge, zero-extended to 20 bits.
Every other frame is forwarded with only its hop count changed. A master
therefore reaches the slice ``h`` places downstream with hop count ``h``
(the first slice is place 0), and after 32 slices the frame returns to it
with hop count ``h`` again.

.. list-table::
   :header-rows: 1

   * - Frame to the slice at place 3
     - ``ring_in_data``
   * - write ``th0`` = -2048
     - ``0x1C03F800``
   * - read status
     - ``0x18C00000``
   * - write readback select, integrator of sub-channel 13, tap 2
     - ``0x1CA000D2``
   * - read readback data
     - ``0x18B00000``

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset value
     - Access
   * - 0, 1, 2
     - thresholds ``th0`` to ``th2``
     - 18, signed
     - -2048, 0, 2048
     - read, write
   * - 3 to 6
     - levels ``lvl0`` to ``lvl3``
     - 18, signed
     - -3072, -1024, 1024, 3072
     - read, write
   * - 7
     - step
     - 4
     - 6
     - read, write
   * - 8
     - tap enables, bit ``j`` for tap ``j``
     - ``TAPS``
     - all ones
     - read, write
   * - 9
     - freeze
     - 1
     - 0
     - read, write
   * - 10
     - readback select
     - 16
     - 0
     - read, write (an accepted write starts a readback)
   * - 11
     - readback data
     - 16
     - 0
     - read
   * - 12
     - status
     - 6
     - see below
     - read
   * - 13 to 63
     - none
     -
     -
     - reads return 0, writes are dropped

A read returns the register zero-extended, so a signed register reads as its
18-bit two's complement (``th0`` reads ``0x3F800`` after reset). A write
loads the register from the low bits of the data field. Registers 0 to 9 are
the configuration set. A write to any of them, even of the value already
held, sends the whole set to the compute domain. A read of these registers
returns what the master wrote, which may not have reached the datapath yet.

The decision is the number of thresholds that the equalizer sum reaches, for
thresholds in any order. The error sign is 1 when the sum is below the level
of the decided symbol. An update moves an integrator by ``2^step``, and a
tap is bits 13..6 of its 14-bit integrator. Freeze stops adaptation and
leaves the taps as they are.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Reads 1 while
   * - 0
     - a configuration transfer is in flight or pending
   * - 1
     - a readback is in flight
   * - 2
     - the last readback was refused, or abandoned by a compute reset
   * - 3
     - a configuration transfer has completed since the last reset of either
       domain
   * - 4
     - the compute domain is in reset, as the ring domain sees it
   * - 5
     - the last readback was a capture buffer read, served while the
       buffers held one complete block

After ``rst_ring_n`` bit 0 reads 1 and bits 1 to 3 read 0, while bit 4
follows the compute domain. Bit 0 falls once the reset values have
reached the compute domain.

Readback sources
~~~~~~~~~~~~~~~~

Bits 15..14 of the readback select choose the source.

.. list-table::
   :header-rows: 1

   * - Source
     - Select fields
     - Readback data
     - Example select
   * - 0, integrator
     - sub-channel in bits 8..4, tap in bits 3..0
     - the 14-bit integrator, zero-extended (-1 reads ``0x3FFF``), or 0 for
       a tap of ``TAPS`` or more
     - ``0x00D2`` (sub-channel 13, tap 2)
   * - 1, capture buffer
     - buffer in bits 13..12, row in bits 11..4, half in bit 0
     - bits 15..0 (half 0) or 31..16 (half 1) of the row
     - ``0x5C81`` (buffer 1, row 200, half 1)
   * - 2, round count
     -
     - rounds completed since ``rst_n``, 16 bits, wrapping
     - ``0x8000``
   * - 3
     -
     - 0
     - ``0xC000``

Other bits of the select are ignored.

.. list-table::
   :header-rows: 1

   * - Capture buffer
     - Bit ``k`` of a row
   * - 0
     - sign of the sample of sub-channel ``k`` (1 when negative)
   * - 1
     - error sign of sub-channel ``k``
   * - 2
     - ``dec_data`` bit ``k``
   * - 3
     - ``dec_data`` bit ``32 + k``

Row ``r`` of a completed block holds symbol ``n0 + r``, where ``n0`` is the
cycle of row 0 and the block is 256 consecutive accepted cycles. The four
memories are cleared by neither reset, and their contents before the first
write are undefined. Only a capture buffer read can be refused, and it is
refused while the engine runs (see `Outcomes where requests meet`_).

Programming and readback
------------------------

After both resets the ring registers hold their reset values. Once the ring
slice is out of reset and sees the compute domain out of reset, it sends the
whole register set, and the compute domain becomes ready when that transfer
has been loaded and written to every tile. After ``rst_n``, once status bit
4 has read 1 and then 0, bit 3 reading 1 shows that the block accepts
samples.

To program the block, the master writes any of registers 0 to 9 in any
order and then reads status until bit 0 reads 0 with bit 4 at 0. Every write
consumed before that status read has then been loaded into the compute
domain and written to every tile.

To read a value, the master reads status until bit 1 reads 0, writes the
select to register 10, reads status until bit 1 reads 0 again and then reads
register 11. Bit 2 reading 1 means that the read was refused or abandoned
and register 11 holds 0. For a capture buffer, bit 5 reading 1 means that
every row of the four buffers comes from one block of 256 cycles.
A capture buffer read is served only after the engine has stopped, so the
master first writes freeze = 1 and waits for bit 0 to read 0. The freeze bit
in the ring register is not enough on its own.

Transfer timing
~~~~~~~~~~~~~~~

A transfer starts at ``clk`` edge ``s``. At ``s`` the compute side loads its
shadows of thresholds, levels, step and tap enables from the held copy, and
at ``s + 7`` its freeze shadow. Tile address ``a`` (0 to 8) then changes in
every tile at edge ``s + 1 + a``, and at edge ``s + 9`` the acknowledge
toggles and the block is ready. The tile freeze bit (address 10) follows at
``s + 10``. The new values reach the datapath at these edges:

.. list-table::
   :header-rows: 1

   * - Register
     - Tile edge
     - First affected
   * - ``th0`` to ``th2``
     - ``s + 1`` to ``s + 3``
     - symbols ``m >= s - 4`` to ``m >= s - 2``
   * - ``lvl0`` to ``lvl3``
     - ``s + 4`` to ``s + 7``
     - symbols ``m >= s - 1`` to ``m >= s + 2``
   * - tap enables
     - ``s + 8``
     - symbols ``m >= s + 6``, and update beats seen at ``s + 8`` or later
   * - step
     - ``s + 9``
     - update beats seen at ``s + 9`` or later
   * - freeze set
     - (shadow at ``s + 7``)
     - engine idle after edge ``s + 8``, no update beat after edge ``s + 8``
   * - freeze cleared
     - (shadow at ``s + 7``)
     - capture starts after edge ``s + 8``, row 0 is the first accepted
       cycle ``m >= s + 6``
   * - tile freeze bit
     - ``s + 10``
     - error signs of symbols ``m >= s + 5`` held (freeze) or live again
       (unfreeze); the last symbol written to the buffers before a freeze
       is ``s + 4``, and the first after an unfreeze ``s + 6``
   * - ready, first transfer after ``rst_n``
     - ``s + 9``
     - cycles accepted from edge ``s + 10``

A threshold or level applies to a symbol at its decision edge ``m + 6``, and
the tap enables at its product edge ``m + 3``. The tile registers of one
transfer therefore change over ten cycles, and symbols ``s - 4`` to
``s + 5`` can be sliced with a mix of old and new values.

Readback timing
~~~~~~~~~~~~~~~

A readback starts at ``clk`` edge ``b`` and holds its result with the
acknowledge at edge ``b + 3``.

.. list-table::
   :header-rows: 1

   * - Source
     - Value taken
   * - integrator
     - the tile readback select changes at ``b + 1``, and the value is the
       integrator before edge ``b + 2``
   * - capture buffer
     - served when the engine has been idle for at least 8 cycles before
       edge ``b``, and then the row read at edge ``b + 1`` with the block
       flag before that edge, otherwise 0 with the refused bit
   * - round count
     - the count before edge ``b + 3``

Timing in the testbench
~~~~~~~~~~~~~~~~~~~~~~~

In the testbench ``ring_clk`` runs at exactly eight ``clk`` periods, and ring
edge ``j`` falls between ``clk`` edges ``8j`` and ``8j + 1``. A frame
consumed at ring edge ``j``, with nothing else in flight, then gives these
edges. In other clock relations every crossing takes two or three cycles of
the receiving clock, so a master polls status rather than counting.

.. list-table::
   :header-rows: 1

   * - Event
     - Configuration write at ``j``
     - Readback select write at ``j``
   * - status bit 0 or 1 reads 1 in reads from ring edge
     - ``j + 1``
     - ``j + 1``
   * - request toggles at ring edge
     - ``j + 1``
     - ``j``
   * - compute side starts at ``clk`` edge
     - ``s = 8j + 11``
     - ``b = 8j + 3``
   * - acknowledge toggles at ``clk`` edge
     - ``8j + 20``
     - ``8j + 6``
   * - acknowledge arrives at ring edge
     - ``j + 5``
     - ``j + 3``
   * - ring side completes at ring edge
     - ``j + 5``
     - ``j + 6``
   * - reads see the result from ring edge
     - ``j + 6``
     - ``j + 7``

Resets
------

``rst_n`` must stay low for at least 48 ``clk`` cycles and ``rst_ring_n``
for at least 4 ``ring_clk`` cycles. The two may be asserted and released in
any order. Each pin is seen by its own domain two edges later, and each
domain sees the other's reset state two or three of its own edges after
that. ``ring_clk`` must run while ``rst_n`` is low, so that the ring sees
every compute reset. It may stop at other times, and a transfer or
readback in flight then completes once the clock runs again.

.. list-table::
   :header-rows: 1

   * - Event
     - At the compute ports
     - At the ring ports
   * - ``rst_n`` seen low at ``clk`` edge ``e0``
     - compute registers reset from edge ``e0 + 2``, the adaptation engine
       from ``e0 + 3`` and the tile state from ``e0 + 5``, ``dec_valid`` low
       and ``dec_data`` at 0 after edge ``e0 + 2``, samples ignored, engine
       stopped, taps, round count and shadows at reset values
     - frames forwarded and served, registers kept, status bit 4 reads 1
       and any transfer or readback in flight is abandoned once the ring
       sees the reset
   * - ``rst_n`` seen high at ``clk`` edge ``e1``
     - compute domain out of reset from edge ``e1 + 2``, the engine from
       ``e1 + 3`` and the tile state from ``e1 + 5``, samples still ignored
       until ready
     - once the ring sees the release (status bit 4 reads 0), the whole
       register set is sent
   * - ``rst_ring_n`` seen low at ring edge ``j0``
     - traffic, adaptation, taps, shadows and ready kept, any transfer or
       readback in flight abandoned
     - ring registers reset from ring edge ``j0 + 2``, frames seen from
       ``j0 + 2`` dropped, ``ring_out_valid`` low and ``ring_out_data`` 0
   * - ``rst_ring_n`` seen high at ring edge ``j1``
     - the reset values are loaded by the transfer that follows
     - frames handled from ring edge ``j1 + 2``, the whole register set
       (reset values) is sent

In the testbench the ring sees the compute reset state from ring edge
``ceil((e + 1) / 8) + 2``, where ``e`` is ``e0`` or ``e1``. The compute
domain sees the ring reset state from ``clk`` edge ``8j + 11``, where ``j``
is ``j0`` or ``j1``.

Outcomes where requests meet
----------------------------

Every case below follows from the register equations of the block
specification (section "Crossing detail"). Edges use the names of the
previous sections.

Ring frames and resets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frame seen at ring edge ``j0`` or ``j0 + 1``, after ``rst_ring_n`` is
       seen low
     - handled as normal, because the synchronizer has not yet passed the
       reset on
   * - frame seen from ring edge ``j0 + 2`` to ``j1 + 1``, ring domain in
       reset
     - dropped, whether for this slice or another, with ``ring_out_valid``
       low after the edge
   * - frame in the first ring cycle after ``rst_ring_n`` is released
       (edge ``j1``) or the next one
     - dropped
   * - frame seen at ring edge ``j1 + 2``, the first after the ring reset
     - handled. A read returns the reset value. With ``rst_ring_n`` alone,
       a write to registers 0 to 9 misses the transfer of the reset values
       that starts at the same edge and is carried by the transfer after it
   * - frame during ``rst_n``
     - forwarded and served, registers kept. A write to registers 0 to 9
       is applied and carried by the first transfer after the release. A
       write to register 10 is dropped while status bit 4 reads 1, and
       register 11 then reads 0 with bit 2 set and bit 5 clear, as after
       an abandoned readback
   * - frame in the first ring cycle after ``rst_n`` is released
     - forwarded and served. Status bit 4 still reads 1, because the ring
       needs at least two further ring edges to see the release, so a
       write to register 10 is still dropped, with the same outcome
   * - frame while the compute domain has entered reset but status bit 4
       does not yet show it (up to three ring cycles)
     - forwarded and served. Bits 0 and 3 may report a transfer as complete
       although the reset discarded it, and the full set is sent again
       after the release in every case. A master that asserts ``rst_n``
       waits for bit 4 to read 1 and then 0 before it relies on bits 0
       and 3

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to registers 0 to 9 while a transfer is in flight
     - the register changes at once. The next transfer starts at the ring
       edge at which the current one completes and carries every write
       made in between. Only the last value written to a register in that
       time reaches the compute domain
   * - write at the ring edge at which a transfer takes its held copy
     - not in that copy, because the copy holds the registers before the
       edge. A further transfer carries it
   * - two writes to one register in successive ring cycles, nothing in
       flight
     - the first is carried by a transfer that starts at the second
       write's edge, and the second by the transfer after it, so the
       compute domain sees both values in turn
   * - write of a value already held
     - a transfer as for any write, with no change at the datapath
   * - freeze set and cleared again before a transfer takes a held copy
       with the set value
     - the compute domain never sees the freeze and adaptation goes on
   * - write to register 11 or 12
     - no effect, frame forwarded as a consumed write
   * - transfer and readback requests seen by the compute side at the same
       edge
     - the transfer goes first, and the readback starts at ``s + 10`` at
       the earliest
   * - readback request during a transfer
     - waits until ``s + 10``
   * - transfer request during a readback
     - starts at once. Its tile writes begin at ``b + 2`` or later, after
       the readback's select write at ``b + 1``, and the readback result
       is unchanged
   * - transfer against running traffic
     - not atomic. Each tile address changes at its own edge, so symbols
       ``s - 4`` to ``s + 5`` can see a mix of old and new values

Readback
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - second write to register 10 while a readback is in flight,
       including the ring edge at which the result is taken
     - dropped. The select keeps its first value, no second readback
       starts and nothing in status shows it, so the master reads bit 1
       before it writes
   * - read of register 11 while a readback is in flight
     - the previous result
   * - capture buffer read while the engine captures or passes, or within
       8 cycles of its stop
     - refused: readback data 0 and status bit 2 set. The engine and the
       memory are not disturbed
   * - capture buffer read after freeze has stopped the engine
     - served. The rows hold the block as last written. After a stop in
       mid-capture the rows up to the last one written hold the new block
       and later rows the previous one, and status bit 5 reads 0. Buffers
       1 to 3 are written 5 edges after buffer 0 also when the stop falls
       in between, so each row still lines up with its samples
   * - capture buffer read while freeze is set in the ring register but
       its transfer has not landed
     - refused when the engine still runs
   * - integrator read while an update beat moves it
     - the value before edge ``b + 2``. A beat seen at ``b`` or earlier
       is included, a beat seen at ``b + 1`` or later is not
   * - round-count read as a round completes
     - the count before edge ``b + 3``. The count increments at the edge
       of the last read of pass 4

Adaptation and samples
~~~~~~~~~~~~~~~~~~~~~~

A round captures 256 consecutive accepted cycles into the buffers, then
reads them in five passes of 256 cycles, and takes 1,536 cycles while
``adc_valid`` stays high. With row 0 at cycle ``n0``, the update beat
of tap ``GROUP * p + g`` in pass ``p`` is seen by the tiles at edge
``n0 + 524 + 256p + g`` and moves the integrators one edge later, unless the
engine has stopped at or before edge ``n0 + 523 + 256p + g``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - update beat and tap-enable change at the same tile edge
       (``s + 8``)
     - the beat moves the integrators one edge later, with the new
       enables, so a beat for a tap that the change disables does not land
       and a beat for a tap that it enables does. A beat seen at ``s + 7``
       moves them at ``s + 8`` with the old enables
   * - update beat for a disabled tap
     - integrators unchanged. The tap's product is zero while it is
       disabled, and on re-enable the held integrator applies again
   * - update beat and step change at the same tile edge (``s + 9``)
     - the new step, since the beat moves the integrators at ``s + 10``
   * - freeze in mid-capture
     - the engine is idle after edge ``s + 8`` and the block is abandoned.
       No update beat of that round is sent
   * - freeze in mid-pass
     - beats seen up to edge ``s + 8`` land, later beats of the round are
       not sent, and the taps keep their values
   * - unfreeze
     - a fresh capture at row 0, so a block never spans a freeze
   * - ``adc_valid`` gap in capture, of one cycle or more
     - capture restarts at row 0 with the next accepted cycle, so the round
       stretches by the gap and the rows already captured
   * - ``adc_valid`` gap in a pass
     - passes and beats keep their edges. The next capture starts after
       pass 4 with the first accepted cycle
   * - cycles next to a gap
     - zero samples in place of the missing cycle, latency unchanged
   * - ``adc_valid`` before the block is ready (during ``rst_n``, and after
       it until edge ``s + 10`` of the first transfer)
     - ignored: no decision, no capture, and a zero neighbour for the first
       accepted cycle
   * - ``adc_valid`` during ``rst_ring_n``
     - accepted as normal, because the compute domain stays ready

Resets against traffic and transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` alone in mid-traffic
     - decisions of the cycles in flight are lost. Taps, round count,
       shadows and tile configuration return to reset values, the
       memories keep their contents and the ring registers are kept. After
       the release the ring's registers are sent, cycles are accepted from
       ``s + 10`` and the engine starts a fresh capture unless freeze is set
   * - ``rst_n`` with a transfer in flight
     - abandoned in the compute domain. The ring abandons it too, or takes
       it as complete when the acknowledge had left before the reset. The
       whole set is sent again after the release in both cases
   * - ``rst_n`` with a readback in flight
     - abandoned once the ring sees the reset, also when the result has
       already arrived. Register 11 then reads 0 with bit 2 set and bit 5
       clear. A result is passed on only if the ring sees no reset for three
       ring edges after its arrival, so a result that the reset cleared on
       the compute side never reaches register 11 with bit 2 clear. In the
       testbench, with the select accepted at ring edge ``j``, ``rst_n``
       first seen low at ``clk`` edge ``8j + 31`` or earlier leaves 0 with
       bit 2 set, and at ``8j + 32`` or later lets the result through,
       because the ring then sees the reset after the completion at ring
       edge ``j + 6``. The master repeats an abandoned readback once bit 4
       has read 1 and then 0
   * - ``rst_ring_n`` alone in mid-traffic
     - the ring registers return to reset values and frames are dropped.
       Traffic, adaptation and taps go on with the old configuration until
       the transfer after the release loads the reset values, which also
       clears freeze
   * - ``rst_ring_n`` with a transfer in flight
     - abandoned. If it had started, the shadows and the tile addresses
       already written hold the new values and the rest the old ones, until
       the transfer of the reset values writes them all
   * - ``rst_ring_n`` with a readback in flight
     - abandoned on both sides. Register 11 reads 0
   * - both resets, together or overlapping, released in any order
     - every register at its reset value. The set is sent once the ring is
       out of reset and sees the compute domain out of reset, and cycles
       are accepted from ``s + 10`` of that transfer
   * - a reset shorter than its minimum length
     - outside the specification
