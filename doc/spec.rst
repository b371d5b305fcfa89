Sepiolite-FFE block specification
=================================

Sepiolite-FFE is the receive equalizer-calibrator of one lane of a PCIe 6.0
retimer. The lane's 32-way time-interleaved ADC delivers 32 samples of 7 bits
in every 1.0 GHz cycle (32 GBd PAM4). Each of the 32 interleaved
sub-channels has its own feed-forward equalizer with ``TAPS`` taps: two
pre-cursor taps, the main tap and ``TAPS - 3`` post-cursor taps. Every
equalized sample is sliced to a PAM4 decision, and the 64 decision bits of a
cycle leave the block together. The taps adapt by block sign-sign LMS from a
256-cycle capture of sample signs and error signs, so one tap set absorbs the
channel loss and the gain, skew and bandwidth mismatch of its sub-ADC.

The block is a hard macro in ASAP7 with two levels of hierarchy: the top
``ffe_lane`` and the tile ``ffe_tile``, which is hardened once and placed
eight times. This document gives the bit-level and cycle-level behaviour
that the RTL, the reference model (``model/ffe_model.py``) and the testbench
share. What is seen at the ports and registers, and the outcome of requests
that meet, is collected in ``doc/interface.rst``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAPS``
     - 11 (accepted 8 to 12)
     - taps per equalizer, set in ``rtl/ffe_pkg.sv``
   * - ``PRE``
     - 2
     - pre-cursor taps
   * - ``WIN``
     - ``TAPS + 3``
     - samples in one tile's window
   * - ``GROUP``
     - ``ceil(TAPS / 5)``
     - taps adapted in one pass
   * - ``LC``
     - 5
     - cycles from the sample-sign capture to the error-sign capture of the same symbol

Arithmetic is two's complement throughout and every result is exact.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - sample ``x``
     - 7
     - -64 to 63
   * - tap ``c`` (integrator bits 13..6)
     - 8
     - -128 to 127
   * - integrator ``w``
     - 14
     - -8192 to 8191, saturating
   * - product ``c * x``
     - 15
     - -8128 to 8192
   * - equalizer sum ``y``
     - 18
     - cannot overflow for ``TAPS`` up to 12
   * - thresholds, levels
     - 18
     - any 18-bit value
   * - error ``y - level``
     - 19
     - cannot overflow

Clocks and the cycle timeline
-----------------------------

``clk`` is the 1.0 GHz compute clock and ``ring_clk`` the 125 MHz register
ring clock. They are asynchronous. Every flop is clocked on the rising edge.

Cycle-level statements below count ``clk`` rising edges. A symbol is named
by the edge ``m`` at which its ADC sample is registered at the pins (stage
A1). An input that is said to be "seen at edge ``e``" is the value on the
port just before edge ``e``, and a register value "before edge ``e``" is the
value that edge ``e`` reads.

For verification only, the testbench runs ``ring_clk`` at exactly eight
``clk`` periods with its rising edge half a ``clk`` period after a ``clk``
rising edge: ring edge ``j`` falls between ``clk`` edges ``8j`` and
``8j + 1``. A ring register that changes at ring edge ``j`` is seen by the
``clk`` domain first at edge ``8j + 1``, and a ``clk`` register that changes
at edge ``e`` is seen by the ring domain first at ring edge ``ceil(e / 8)``.
The reference model uses exactly this relation, so that it predicts every
output in every cycle. Nothing in the design depends on it.

Modes
~~~~~

``func`` is the functional mode. ``shift`` is scan shift with both clocks at
100 MHz and ``scan_en`` high. Functional operation after a shift starts with
both resets, and in ``func`` ``scan_in`` is ignored. Scan is full and mux-based with one clock
domain per chain. Clock gates take ``scan_en`` on their test enable, so every
gated flop shifts.

Top ports
---------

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
     - south
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - west
     - compute-domain reset, active low, asynchronous at the pin
   * - ``adc_valid``
     - in
     - 1
     - south
     - the 224 ADC bits of this cycle are samples
   * - ``adc_data``
     - in
     - 224
     - south
     - slot ``s`` at bits ``7s+6..7s`` carries sub-channel ``bitrev5(s)``
   * - ``dec_valid``
     - out
     - 1
     - south
     - ``dec_data`` holds the decisions of one cycle
   * - ``dec_data``
     - out
     - 64
     - south
     - bits ``2k+1..2k`` are the decision of sub-channel ``k``
   * - ``ring_clk``
     - in
     - 1
     - west
     - register ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - west
     - ring-domain reset, active low, asynchronous at the pin
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - west
     - ring frame from the previous slice
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - west
     - ring frame to the next slice
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - west
     - bits ``2t+1..2t`` are the chains of tile ``t``, bits 16 and 17 the
       top's ``clk`` chains and bit 18 its ``ring_clk`` chain

``bitrev5(s)`` reverses the five bits of ``s`` (slot 1 carries sub-channel
16, slot 2 sub-channel 8). Sub-channel ``k`` holds symbol ``32n + k`` of the
stream, so ``k`` is also the symbol's place in time within a cycle. A
decision is the PAM4 level index, 0 for the lowest level and 3 for the
highest.

Tile ports
----------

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
     - synchronous reset, active low, from a register in the top
   * - ``win_valid``, ``win_data``
     - in
     - 1, ``7 * WIN``
     - south
     - sample window, sample ``w`` at bits ``7w+6..7w``, oldest first
   * - ``dec_valid``, ``dec_data``
     - out
     - 1, 8
     - south
     - decisions of the tile's four sub-channels, bits ``2s+1..2s`` for
       local sub-channel ``s``
   * - ``err_sign``
     - out
     - 4
     - south
     - error signs of the same symbols, bit ``s``
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 18
     - north
     - broadcast configuration write
   * - ``upd_valid``, ``upd_tap``, ``upd_dir``
     - in
     - 1, 4, 8
     - north
     - one tap update beat, bits ``2s+1..2s`` of ``upd_dir`` for local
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

Tile ``t`` serves global sub-channels ``4t`` to ``4t + 3``. Its window
sample ``w`` is stream position ``q = 4t - (TAPS - 3) + w`` of the window's
cycle: position ``q < 0`` is sub-channel ``q + 32`` of the previous cycle
and ``q > 31`` is sub-channel ``q - 32`` of the next cycle.

Equalizer datapath
------------------

For the symbol of sub-channel ``k`` in cycle ``m`` the equalizer computes

.. math::

   y = \sum_{j=0}^{TAPS-1} c_{k,j} \, x(k + PRE - j)

where tap ``j = 0`` is the earliest pre-cursor, ``j = PRE`` the main tap and
``x(q)`` the sample at stream position ``q`` as defined for the window. In
tile terms local sub-channel ``s`` takes window sample ``w = s + TAPS - 1 - j``
for tap ``j``. ``c_{k,j}`` is zero when tap ``j`` is disabled. A sample from
a neighbouring cycle that was not accepted (``adc_valid`` low, or the block
not ready) is zero, so every symbol has the same latency.

The decision is the number of thresholds that the sum reaches,

.. math::

   d = [y \ge th_0] + [y \ge th_1] + [y \ge th_2]

which is defined for thresholds in any order. The error is ``e = y - lvl_d``
in 19 bits and the error sign is 1 when ``e < 0``. The sample sign is bit 6
of the sample.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
     - Register
   * - ``m``
     - A1
     - top
     - ADC data and valid at the pins
   * - ``m + 1``
     - A2
     - top
     - reordered samples, one cycle of look-ahead; history of the previous cycle
   * - ``m + 2``
     - T0
     - tile
     - window
   * - ``m + 3``
     - M1
     - tile
     - products, one register per tap, taps and enables as held before this edge
   * - ``m + 4``
     - M2
     - tile
     - carry-save sum
   * - ``m + 5``
     - S1
     - tile
     - 18-bit sum
   * - ``m + 6``
     - D1
     - tile
     - decision and error sign, thresholds and levels as held before this edge
   * - ``m + 7``
     - G1
     - top
     - ``dec_data`` and ``dec_valid`` at the pins

The window of cycle ``m`` (in A2) takes its look-ahead from A1 (cycle
``m + 1``) and its history from a register that holds the last ``TAPS - 3``
samples of cycle ``m - 1``. A1 accepts ``adc_valid`` at edge ``e`` only if the
block was ready before ``e`` (see `Configuration crossing`_), so after the
transfer that makes the block ready the first accepted cycle is seen at edge
``s + 10``. Data registers load only when their
stage is valid, so ``dec_data`` holds its last value while ``dec_valid`` is
low.

The decision of a symbol is on ``dec_data`` after edge ``m + 7`` and the
gearbox samples it at edge ``m + 8``. The latency from the edge that
registers the sample to the edge that samples the decision is 8 cycles,
against a limit of 11. Three cycles are spare.

Products use radix-4 Booth recoding of the tap, which changes only at
updates, so the recoding sits off the sample path. A disabled tap or a tap
of zero gives a zero product. The ``TAPS`` products of one equalizer are reduced in one carry-save tree (M2)
before a single 18-bit carry-propagate adder (S1).

Power features
~~~~~~~~~~~~~~

The features below save power and change no result. Every output stays
bit-exact to the model in every case, including enable writes that meet a
window load or a product load.

.. list-table::
   :header-rows: 1

   * - Feature
     - Behaviour
   * - operand isolation
     - A disabled tap holds its sample operand at zero through isolation
       gates that synthesis keeps ahead of the Booth selection, so that its
       selection inputs stay still (as in "Low Power High Performance
       Multiplier", section on spurious power suppression).
   * - per-tap product gating
     - Each tap's product register has a clock gate of its own, which opens
       for a valid stage while the tap is enabled and non-zero, and once
       more to load zero after the tap turns inactive. A disabled tap's
       product register therefore takes at most one edge while the tap
       stays disabled, and holds zero.
   * - held window slots
     - Local sub-channel ``s`` reads window slot ``w = s + TAPS - 1 - j`` for
       tap ``j``, so slot ``w`` is read by the taps ``j = s + TAPS - 1 - w``
       of ``s`` = 0 to 3 that exist. A slot whose every reader tap is
       disabled is not loaded. With taps 7 to 10 disabled, slots 0 to 3
       hold.
   * - frozen error path
     - While the tile's freeze bit is 1 (see `Tile configuration`_), the
       error subtractors see a zero sum and the ``err_sign`` register is
       clock-gated, so ``err_sign`` keeps its last value.

A slot load at edge ``e`` feeds the product load at ``e + 1``, which uses
the enables held before ``e + 1``. An enable write that lands at edge ``e``
therefore already decides the slot load at ``e``: a slot loads at ``e`` when
one of its reader taps is enabled before ``e`` or by the write at ``e``.

Tap integrators
---------------

Every tile holds ``4 x TAPS`` integrators of 14 bits. Tap ``j`` of local
sub-channel ``s`` is bits 13..6 of its integrator. After reset the main tap
(``j = PRE``) integrator is 4096 (tap 64) and every other is 0.

An update beat seen by the tile at edge ``u`` (``upd_valid`` high) is
registered at the tile's north edge and moves the integrators of tap
``upd_tap`` in all four local sub-channels at edge ``u + 1``:

.. list-table::
   :header-rows: 1

   * - ``upd_dir`` bits of sub-channel ``s``
     - Integrator
   * - 01
     - ``w + 2^step``, saturated at 8191
   * - 10
     - ``w - 2^step``, saturated at -8192
   * - 00, 11
     - held

``step`` is the tile's step register before edge ``u + 1``, 0 to 15. A beat
for a tap that is disabled in the tile's enable register before edge
``u + 1``, or for ``upd_tap >= TAPS``, leaves the integrators unchanged. Each sub-channel
has its own saturating adder, so back-to-back beats in consecutive cycles
all take effect. An integrator moved at edge ``v = u + 1`` is used first by
the M1 load at edge ``v + 1``, that is by the symbol with ``m = v - 2``.

Tile configuration
------------------

The tile registers a broadcast write seen at edge ``e`` (``cfg_valid``
high) at that edge.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Bits of ``cfg_data``
     - Reset value
   * - 0, 1, 2
     - thresholds ``th0`` to ``th2``
     - 17..0
     - -2048, 0, 2048
   * - 3 to 6
     - levels ``lvl0`` to ``lvl3``
     - 17..0
     - -3072, -1024, 1024, 3072
   * - 7
     - tap enables, bit ``j`` for tap ``j``
     - ``TAPS - 1``..0
     - all ones
   * - 8
     - step
     - 3..0
     - 6
   * - 9
     - readback select: local sub-channel in bits 5..4, tap in bits 3..0
     - 5..0
     - 0
   * - 10
     - freeze (``CFG_FREEZE``), adaptation frozen
     - 0
     - 0
   * - 11 to 15
     - none
     -
     -

``rb_data`` is registered at every edge from the integrator that the
readback select held before that edge, or 0 for a tap number of ``TAPS`` or
more.

The freeze bit is written by every configuration transfer from the
compute-side freeze shadow. While it is 1 the error-sign path is held (see
`Power features`_). The capture buffers write no error sign while the engine
is frozen, so the held path is not seen at the top's ports. The transfer
writes the bit after the engine has stopped and before it captures again
(see `Configuration crossing`_), so every error sign that is written to a
buffer is live.

Capture buffers and adaptation
------------------------------

Four ``fakeram7_256x32`` single-port memories hold a block of 256
consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Row contents, bit ``k``
     - Written at edge
   * - 0, sample signs
     - sign of sub-channel ``k``'s sample
     - ``m + 3``
   * - 1, error signs
     - error sign of sub-channel ``k``
     - ``m + 8``
   * - 2, decisions low
     - ``dec_data`` bits 31..0 (sub-channels 0 to 15)
     - ``m + 8``
   * - 3, decisions high
     - ``dec_data`` bits 63..32 (sub-channels 16 to 31)
     - ``m + 8``

Sample signs are registered once more after A2 and the error signs and
decisions once after D1, next to the memories, so both sides move by one
cycle and the distance ``LC = 5`` between them is unchanged. Buffers 1 to 3
are written with the same row, ``LC`` edges after every buffer-0 write, also
when the engine stops in between. Only ``rst_n`` cancels these writes.
With ``rst_n`` seen low at edge ``e0``, a write due at edge ``e0 + 2``
still lands, and later ones are cancelled.
These capture registers load only for rows that are then written, which
saves power and changes no row.

A block flag tells whether the buffers hold one complete block. It is
cleared by every buffer-0 write of row 0 and set by every buffer 1 to 3 write
of row 255, and ``rst_n`` clears it. A freeze during capture therefore leaves
it clear, and a capture buffer read returns it in status bit 5 (see
`Configuration crossing`_).

Engine states
~~~~~~~~~~~~~

The engine is stopped when ``stop = reset or not ready or freeze`` holds
before an edge, where ``reset`` is the engine's own registered copy of the
compute reset (see `Resets`_) and ``freeze`` is the compute-side shadow. At every edge:

.. list-table::
   :header-rows: 1

   * - State before the edge
     - Condition
     - Action at the edge
   * - any
     - ``stop``
     - state IDLE; the round is abandoned
   * - IDLE
     - not ``stop``
     - state CAPTURE, row 0
   * - CAPTURE
     - the capture register holds an accepted symbol ``m = e - 3``
     - buffer 0 row ``row`` is written with its sample signs; after row 255
       the state is PASS with pass 0, read 0, otherwise ``row + 1``
   * - CAPTURE
     - the capture register holds no accepted symbol
     - row 0 (a gap restarts the block)
   * - PASS
     - read ``i`` of pass ``p``
     - after read 255 of pass 4 the state is CAPTURE with row 0 and the
       round count increments

A block is therefore 256 consecutive accepted cycles. Let ``n0`` be the
symbol of row 0. Buffer 0 is written at edges ``n0 + 3`` to ``n0 + 258``
and read in five passes at edges ``n0 + 259 + 256p + i``. While
``adc_valid`` stays high the next round's row 0 is symbol ``n0 + 1536``, so
a round takes exactly 1,536 cycles.

Correlation and updates
~~~~~~~~~~~~~~~~~~~~~~~

For sub-channel ``k`` and tap ``j`` the correlation of a round is

.. math::

   C_{k,j} = \sum_{i=1}^{254} \sigma(E_{i,k}) \, \sigma(S_{i',k'})

where ``E`` is the error-sign buffer, ``S`` the sample-sign buffer,
``sigma(b) = +1`` for ``b = 0`` and ``-1`` for ``b = 1``, and the sample
feeding tap ``j`` is at position ``q = k + PRE - j``:
``i' = i + floor(q / 32)`` and ``k' = q mod 32``. Rows 0 and 255 only supply
neighbours. The direction is 10 (decrease) for ``C > 0``, 01 (increase) for
``C < 0`` and 00 for ``C = 0``.

Pass ``p`` adapts taps ``GROUP * p`` to ``GROUP * p + GROUP - 1``, skipping
numbers of ``TAPS`` or more. Tap ``j = GROUP * p + g`` of all 32
sub-channels is updated by one beat, which the tiles see at edge
``E_{p,g} - 1`` and which moves the integrators at edge

.. math::

   E_{p,g} = n_0 + 525 + 256 p + g .

A beat is sent only if the engine has not stopped at any edge from the
round's start up to edge ``E_{p,g} - 2``. With ``TAPS = 11`` (``GROUP =
3``) pass 3 adapts taps 9 and 10 and pass 4 adapts none, so the last beats
of a round land at ``n0 + 1293 + g`` and every row of the next block is
equalized with the updated taps. For ``TAPS`` of 9 or 10, pass 4's beats
land at ``n0 + 1549 + g``, and rows 0 to ``10 + g`` of the next block see
the taps from before that beat.
The model reproduces this.

Freeze abandons the round at once: the freeze shadow loads at edge
``s + 7`` of a transfer, a freeze stops the engine at edge ``s + 8``, and
beats with ``E <= s + 9`` still land. Unfreeze starts a new round with a
fresh capture, so a block never spans a freeze. A frozen engine makes no
capture, no pass and no update. The round count (16 bits, wrapping) counts
completed rounds since ``rst_n``.

Register ring
-------------

Frames are 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31..27
     - hop count
   * - 26
     - write
   * - 25..20
     - register address
   * - 19..0
     - data

At every ``ring_clk`` edge the slice registers the incoming frame and
forwards it with the hop count decremented modulo 32. ``ring_out_valid`` is
``ring_in_valid`` one ring cycle later and ``ring_out_data`` holds its last
value while ``ring_out_valid`` is low. A frame that arrives with hop count 0
is consumed by this slice: a write is applied and forwarded unchanged apart
from the hop count, a read is forwarded with its data field replaced by the
register's value before the edge, zero-extended. No later slice of the 32
sees a hop count of 0. A write loads a register from the low bits of the
data field and ignores the rest. Writes to registers 11 and 12 and to
unmapped addresses are dropped, and the frame is forwarded as consumed.
Registers without a stated reset value, in both domains, reset to 0.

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
     - tap enables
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
     - read, write (a write starts a readback)
   * - 11
     - readback data
     - 16
     - 0
     - read
   * - 12
     - status
     - 6
     -
     - read
   * - 13 to 63
     - none (reads return 0, writes are dropped)
     -
     -
     -

Status bits: 0 configuration transfer in flight or pending, 1 readback in
flight, 2 the last readback was refused or abandoned, 3 a configuration
transfer has completed since either reset, 4 the compute domain is in reset
as the ring domain sees it, 5 the last readback was a capture buffer read
served from a complete block.

Readback select: bits 15..14 choose the source.

.. list-table::
   :header-rows: 1

   * - Source
     - Fields
     - Readback data
   * - 0, integrator
     - sub-channel in bits 8..4, tap in bits 3..0
     - the 14-bit integrator, zero-extended
   * - 1, capture buffer
     - buffer in bits 13..12, row in bits 11..4, half in bit 0
     - bits 15..0 (half 0) or 31..16 (half 1) of the row
   * - 2, round count
     -
     - the round count
   * - 3
     -
     - 0

Configuration crossing
----------------------

All configuration crosses from ``ring_clk`` to ``clk`` as held data with a
request toggle, and every readback crosses back the same way. The toggles
pass two-flop synchronizers, and nothing else crosses between the domains
but the two reset states.

Ring side, at every ring edge that is not in reset:

- A write to registers 0 to 9 marks the set dirty.
- When no transfer is in flight (or the one in flight completes at this
  edge: its acknowledge, synchronized, equals the request) and the set is
  dirty, the held copy takes every register as it was before this edge, the
  request toggles and the set is clean unless a write arrives at this edge.
- A completed transfer sets status bit 3.
- An accepted write to register 10 toggles the readback request. The write
  is dropped while a readback is in flight.
- When the synchronized readback acknowledge equals the request at ring
  edge ``r`` (the arrival), the compute side's held result is sampled. The
  readback completes at edge ``r + 3`` if the compute reset state was
  inactive before each of the edges ``r + 1``, ``r + 2`` and ``r + 3``: the
  readback data, the refused bit and the complete bit then take the sample
  and status bit 1 clears. A compute reset can clear the held result while
  the ring samples it, and the ring sees that reset up to three ring edges
  later, so a word that arrives with a reset is never passed on.
- A readback in flight, arrived or not, is abandoned at the first ring edge
  at which the ring sees the compute reset state: the readback data become
  0, the refused bit is set and the complete bit is cleared.

Compute side, at every ``clk`` edge ``e`` that is not in reset:

- A transfer starts at edge ``s`` when none is in progress and the
  synchronized request differs from the acknowledge. The shadows of the
  thresholds, levels, step and enables load from the held copy at ``s``, and
  the tiles are written one address per cycle: tile address ``a`` (0 to
  8 of the tile map, so the tap enables change at ``s + 8`` and the step at
  ``s + 9``) changes in every tile at edge ``s + 1 + a``. At edge ``s + 9`` the
  acknowledge toggles and the block is ready.
- The freeze shadow loads from the held copy at ``s + 7``, and the tile
  freeze bit (address 10) changes in every tile at ``s + 10``. A freeze then
  stops the engine at ``s + 8``, and its last buffer-0 write (edge ``s + 7``,
  symbol ``s + 4``) takes the error sign of D1 edge ``s + 10``, before the
  bit holds the error path. An unfreeze starts the capture at ``s + 8`` with
  row 0 at symbol ``s + 6``, whose error sign is registered at edge
  ``s + 12``, after the bit has cleared. A transfer abandoned before
  ``s + 7`` changes neither the freeze shadow nor the tile bit, and once the
  shadow has loaded only ``rst_n`` cancels the tile write.
- A readback starts at edge ``b`` when no transfer is in progress or
  starting, and the synchronized readback request differs from its
  acknowledge. For an integrator the tile readback select is written at
  ``b + 1`` and the value is the integrator before edge ``b + 2``. For a
  capture buffer the read is served only when the engine state was IDLE
  before each of the edges ``b - 7`` to ``b``, and then reads the row at edge
  ``b + 1``; otherwise the result is 0 with the refused bit. The round count
  is taken before edge ``b + 3``. The result is held and the acknowledge
  toggles at edge ``b + 3``.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain, and each
domain takes a two-flop synchronized copy of the other domain's reset
state. Every flop but the synchronizers is reset synchronously, and every
clock gate's enable includes its domain's reset, so gated flops take their
reset values.

.. list-table::
   :header-rows: 1

   * - Event
     - Compute domain
     - Ring domain
   * - ``rst_n`` low
     - all state to reset values through the reset pipeline (see
       `Reset pipeline`_); not ready, so ``adc_valid`` is ignored and
       ``dec_valid`` stays low; the engine is stopped
     - registers kept; frames still forwarded; any transfer or readback in
       flight is abandoned once the ring domain sees the reset, status bit 4
       set (an abandoned readback leaves data 0 with the refused bit set,
       also when its acknowledge arrived up to three ring edges before)
   * - ``rst_n`` ends
     - waits for the whole register set
     - offers the whole register set once the release is seen
   * - ``rst_ring_n`` low
     - shadows, taps and traffic kept; any transfer or readback in flight is
       abandoned
     - all registers to reset values; frames dropped, ``ring_out_valid`` low
   * - ``rst_ring_n`` ends
     - loads the reset values that the ring then offers
     - offers the whole register set

After ``rst_n`` the compute domain accepts ``adc_valid`` only once the first
transfer has been loaded and written to every tile.

Reset pipeline
~~~~~~~~~~~~~~

The synchronized compute reset ``c_rst`` resets the top's units directly,
apart from the adaptation engine, which takes its reset from registered
copies of ``c_rst`` placed at its clock-gate groups. Each tile gets its
reset from its own register in the top (``u_reset.tile_rst_n[t]``, placed in
the islands of rows along the tiles' north edges). In the tile the
``rst_n`` pin is registered once at the pin and then once more for each
large clock-gate group, and every tile register and every clock gate's
reset term takes its group's copy. No reset path crosses
the tile row or a tile's depth in one cycle.

With ``rst_n`` seen low at edge ``e0`` and seen high again at edge ``e1``:

.. list-table::
   :header-rows: 1

   * - Logic
     - First reset edge
     - Last reset edge
     - First edge out of reset
   * - top units on ``c_rst`` (crossing, feeder, gather, capture buffers,
       tile reset registers)
     - ``e0 + 2``
     - ``e1 + 1``
     - ``e1 + 2``
   * - adaptation engine
     - ``e0 + 3``
     - ``e1 + 2``
     - ``e1 + 3``
   * - tile state
     - ``e0 + 5``
     - ``e1 + 4``
     - ``e1 + 5``

``dec_valid`` is low after edge ``e0 + 2``. At edge ``e0 + 2`` the engine
still acts on its state (``ready`` is still 1 before that edge), so it can
write buffer 0 and send an update beat, which the tiles apply at
``e0 + 4`` and then reset. The tile state is in reset at edge ``x`` exactly
when the tile's ``rst_n`` pin was low before edge ``x - 2``.

No tile is written or fed while its state is in reset: ``cfg_valid``,
``upd_valid`` and ``win_valid`` are low at every tile edge from ``e0 + 5`` to
``e1 + 4``. On entry the top's configuration and window valids are low from
edge ``e0 + 3`` and the update valid from ``e0 + 4``. After the release the
first tile write is edge ``s + 1`` of the first transfer. The release must
pass two ``ring_clk`` flops before the ring sends its request, and the
request two ``clk`` flops, so ``s + 1`` comes at least 15 edges after
``e1 + 5`` (16 in the testbench relation).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 48 ``clk`` cycles. The compute domain
needs 6: 2 cycles of synchronizer, 3 of reset pipeline to the tile state
and 1 for the clock gates' latches. The ring domain must see the compute
reset state through two ``ring_clk`` flops, which at a ratio of 8 takes up
to 3 ring cycles, or 24 ``clk`` cycles, and 48 leaves a factor of two.

``rst_ring_n`` must stay low for at least 4 ``ring_clk`` cycles: 2 for its
synchronizer and 1 to reset the ring registers, while the compute domain
sees the ring reset state within 3 ``clk`` cycles.

Load cases
----------

Power and throughput come from three runs of the testbench, each checked
against the model in every cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic and configuration
   * - full load (``workload``)
     - ``adc_valid`` high in every cycle, all taps enabled, adaptation
       running. The channel has intersymbol interference at every cursor
       that the equalizer reaches (pre-cursors -2 and -1, post-cursors 1 to
       8), so every tap of every sub-channel adapts to a non-zero value and
       stays non-zero, and every decision after convergence equals the
       transmitted symbol.
   * - idle (``idle``)
     - ``adc_valid`` low, state kept, after adaptation on the same channel
   * - partial load (``partial``)
     - ``adc_valid`` high in every cycle, taps 7 to 10 disabled in every tile
       and adaptation frozen

On a short channel the interference ends within the first post-cursors, so
the four farthest post-cursor taps (7 to 10) are the ones that a short reach
turns off. They are also the only readers of window slots 0 to 3, which then
hold. The partial case therefore runs on a short channel, whose decisions
stay correct with those taps disabled.

RTL freeze
----------

The RTL of commit ``4b624df`` is frozen. It follows the freeze at
``31aef09`` with one change, called for by the flat timing and the
partial-load power of run own_checks_2 and the top setup timing of run
lane_route_2: the reset pipeline, the tile freeze bit, the isolation cells,
the held window slots and the capture registers that load only for written
rows. A later RTL change names the report, review finding or failing test
that calls for it.

Floorplan and clocking
----------------------

The outline is a 2:1 rectangle with the long edge south. Its height is the
tile with a channel below and above it, and its width is twice that. The
eight tiles stand in one row in R0, ``u_tile_0`` westmost. The top's own
logic stands in regions of rows around the tile row: the south band along
the pins, the west band, two rows of islands along the tiles' north edges,
and the east column, where the engine stands above the four memories and
the capture logic stands between their two columns. Everything outside the
regions is plain channel without rows. ``flow/ffe_lane/plan.tcl`` computes
every size and origin below from the tile and memory masters, and
``make lane-check`` (``flow/ffe_lane/check.tcl``) holds a placed top to
them.

Sizes
~~~~~

Cell counts of routed databases are those of ``scripts/measure_cells.sh``,
with fill and taps aside.

.. list-table:: Sizes at ``TAPS = 11``
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - tile die
     - 36.018 x 151.2 um (5,445.9 um2, 560 rows)
     - tile_route_4
   * - tile core
     - 657 sites x 558 rows (5,345.1 um2), one row inside the die on every
       side
     - tile_route_4
   * - tile cells
     - 23,571 synthesized, 3,102.1 um2 at the floorplan (58.0% of the
       core), 24,431 routed (3,231.5 um2, 60.5%)
     - tile_route_4
   * - top outline
     - 333.72 x 166.86 um (55,684.5 um2), core inset 0.54 um (10 sites,
       2 rows)
     - lane_route_14
   * - top's own cells
     - 9,518 synthesized, 1,571 um2 at the floorplan (37.6% of the rows),
       16,686 routed (2,216.6 um2 and 76.4 um2 of taps, 54.9% of the rows),
       5,005 of them hold buffers
     - lane_route_14, own_checks_8
   * - cells of the macro, routed
     - 212,134 (8 x 24,431 + 16,686)
     - own_checks_8

``TAPS = 11`` was chosen from the first synthesis as the tap count nearest
the planned 206,000 placed cells (``runs/taps_choice.rst``). The routed
macro is 3% above that figure. Without its hold buffers the top's own logic
stays below the 14,000 cells estimated.

The core of the tile is sized for 58% of its synthesized cell area, in the
proportion of the first plan (151.2 to 35.7 um), with an even number of
rows so that its rails line up with the top's. Its height of 560 rows sets
the top's height:

.. code-block:: text

   height = 2 x 0.54 (inset) + 8.64 (south, 32 rows) + 151.2 (tile)
            + 5.94 (north, 22 rows)                        = 166.86 um
   width  = 2 x height                                     = 333.72 um
   west band + row = 5.238 + 8 x 36.018 + 9 x 1.566       = 307.476 um
   east column = 333.72 - 2 x 0.54 - 307.476               =  25.164 um

The east column takes what the west band and the tile row leave, and the
memory block takes 23.21 um of it: two memories 8.36 um wide, 6.49 um
apart, that is the pin channel of 120 sites and 0.01 um, since the east
memories stand flush with the core's east edge. The channels' 54 rows are set by their
cut counts below. They also keep the east column wide enough for the memory
block, which would fit with three rows fewer but not with four. The outline
stays within its goal of 58,000 um2 with a tile grown to 572 rows
(57,868 um2).

Regions
~~~~~~~

Each region's rows are sized so that its modules' projected routed area
fills 52% of them. The projection is the synthesized area times the routed
growth that ``lane_route_2`` gave each module, 1.28 overall, 1.52 for the
feeder and 1.88 for the capture logic (``lane_floorplan_3``).
``make lane-check`` holds every region to at most 60% once placed, and the
own check holds the whole top to 49% to 60% once routed. Two regions
depart from the 52% rule. The south band has 12 rows since a band of 10
overflowed on M2 (``lane_route_3``), and the engine fills the east column
above the memories, so it ends at 47.9%.

.. list-table:: Regions of the top (``lane_route_14``, routed)
   :header-rows: 1

   * - Region
     - Rows x sites
     - Rows, um2
     - Cells and taps, um2
     - Utilization
   * - south band (feeder, gather, compute reset synchronizer)
     - 12 x 6,160
     - 1,077.8
     - 659.6
     - 61.2%
   * - west band (ring slice, crossing, the other reset synchronizers)
     - 582 x 97
     - 823.1
     - 456.0
     - 55.4%
   * - islands (beat registers, tile resets, repeaters)
     - 8 islands of 2 x 667
     - 155.6
     - 101.3
     - 65.1%
   * - engine
     - 256 x 466
     - 1,739.3
     - 833.4
     - 47.9%
   * - capture, between the memory columns
     - 326 x 80
     - 380.2
     - 242.6
     - 63.8%
   * - all
     -
     - 4,176.0
     - 2,293.0
     - 54.9%

The south band, the islands and the capture rows end above 60%, because the
clock tree, hold repair and the later repairs add cells after placement.
The south band spans the core's width in its lowest 12 rows. The west band
spans the height above the south channel, the engine the east column from
y 97.2 um to the top of the core, and the capture rows the height from the
south channel to the engine. Each island spans its tile.

Channels
~~~~~~~~

No plain channel is wider than 12 um.

.. list-table:: Channels (``lane_route_14``)
   :header-rows: 1

   * - Channel
     - Size
     - Contents
   * - south channel
     - 32 rows (8.64 um)
     - the south band in the lowest 12 rows, then 20 plain rows for the
       reorder and window wiring
   * - north channel
     - 22 rows (5.94 um)
     - one row kept clear of the tiles, 2 rows of islands, 19 plain rows for
       the configuration, readback, scan, reset, update and crossing buses
   * - between tiles
     - 29 sites (1.566 um)
     - no signal wiring below M7
   * - east of the row
     - 3.51 um
     - plain channel from ``u_tile_7`` to the west memory column
   * - memory pin channel
     - 120 sites (6.48 um)
     - the capture rows (80 sites) between the memories' keep-outs

The south channel carries the bit-reversed ADC samples from the pins to the
tiles' south pins, where each tile needs a contiguous window, so most of
the bus runs along the channel. At the centre of a tile, global route of
``lane_floorplan_4`` (with the south band then 10 rows) put 299 nets across
the south channel, on 116 of 255 M2 tracks, 119 of 191 M4 tracks and 65 of
143 M6 tracks, and 146 nets across the north channel at ``u_tile_2``, on 71
of 180 M2 tracks, 70 of 135 M4 tracks and 7 of 101 M6 tracks. The global
router counts three quarters of each layer's tracks. A north channel of
14 rows had overflowed at global route (``lane_floorplan_3``, design review
R22). With a south band of 10 rows, one gcell of M2 at the band's centre
was over its capacity after the clock tree and the incremental global route
after repair failed on it, so the band has had 12 rows since
``lane_route_3``. Both channels have an even number of rows, so the tiles
start on an even row.

Each channel between tiles is the narrowest one of at least 24 sites that
puts the next tile origin on the 0.432 um grid common to the sites
(0.054 um) and the M5 tracks (0.048 um). Off the M5 tracks the tiles' pins
left the router without an access point (``lane_route_1``). The west band
is 94 sites for its logic, rounded up to 97 for the same grid.

Pins
~~~~

The AFE and the PCS gearbox sit below the block, so the south edge carries
the ADC bus, ``clk`` and the decision bus, 291 pins on M5 at a pitch of
1.104 um (23 tracks) centred on the edge. ``adc_data[0]`` is at x 6.78 um
and ``dec_valid`` at x 326.94 um, so the ADC pins lie from the west end to
``u_tile_6`` and the decision pins under ``u_tile_6``, ``u_tile_7`` and the
east column. ``clk`` is at x 255.18 um, between ``adc_valid`` and
``dec_data[0]``. The west edge carries the 108 ring, reset and scan pins on
M4 at a pitch of 1.536 um, from y 1.26 um. The order of both edges is given
in ``doc/integration.rst``.

The tile's 113 south pins (M5) carry the window, ``clk`` at the centre of
the edge, the decisions and the error signs. Its 56 north pins carry the
reset, scan and configuration pins from the west band, then readback, then
the update pins at the east end, towards the engine (``tile_route_4``).

Macros
~~~~~~

``u_tile_t`` stands at x = 7.344 + 37.584 t um and y = 9.18 um, in R0,
fixed. Its origin lies on the 0.432 um grid and on an even row.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Buffer
     - Origin, um
     - Orientation
   * - ``u_capture.g_ram[0]``
     - 0, sample signs
     - 309.96, 10.80
     - MY, pins east
   * - ``u_capture.g_ram[1]``
     - 1, error signs
     - 324.81, 10.80
     - R0, pins west
   * - ``u_capture.g_ram[2]``
     - 2, decisions low
     - 309.96, 54.00
     - MY, pins east
   * - ``u_capture.g_ram[3]``
     - 3, decisions high
     - 324.81, 54.00
     - R0, pins west

The pin edges and clock pins of all four memories face the capture rows
between the two columns. A keep-out of 20 sites across and 4 rows up and
down (1.08 um each) holds cells off the memories. The memories' M4 pins lie
on the M4 tracks only when the memory's origin does, so the origins step on
2.16 um in y, the smallest multiple of the row height on the M4 grid
(``lane_route_1``). The engine starts one keep-out above the upper pair.

On the typical-only model of the memory, the worst setup into a memory pin
at SS is +97.3 ps (``u_crossing.ready`` to ``g_ram[0]`` ``addr_in[3]``),
the worst hold at FF +15.3 ps (``u_engine.lag[4]`` to ``g_ram[1]``
``addr_in[4]``), and reads from a memory into the engine keep +559.5 ps at
SS (``lane_route_14``, estimates). The top's worst setup path runs from
``u_crossing.ready`` in the west band to the enable of the beat clock gate
of ``u_tile_1``, +10.3 ps at SS (``lane_route_14``, estimate).

Update beats
~~~~~~~~~~~~

``upd_valid`` and ``upd_tap`` are registered once in the engine and reach
all eight tiles on shared nets, which the flow's repair buffers like any
long net (design review R25). ``upd_dir`` has eight beat registers for each
tile, one clock gate per tile, and a net of its own to each tile's north
pins. The ``upd_dir`` bits of ``u_tile_0`` to ``u_tile_4`` are cut ahead of
their beat registers by ``BUFx4_ASAP7_75t_R`` repeaters fixed in the
islands of ``u_tile_5``, ``u_tile_3`` and ``u_tile_1``, about 75 um apart,
72 in all (``lane_route_14``). In ``lane_route_14`` the placer put the beat
registers of ``u_tile_0`` to ``u_tile_4`` in the islands and those of
``u_tile_5`` to ``u_tile_7`` at the north-west corner of the engine. The
beat registers of ``u_tile_3`` and ``u_tile_4`` are thus in the island of
``u_tile_5``. Sign-off finds no slew over its limit on any of these nets.

Layers
~~~~~~

The tiles route on M1 to M6, and their abstract obstructs M1 to M6 over the
whole tile. The top routes signals on M2 to M7 and clocks on M4 to M7, and
M8 and M9 carry only its power mesh.

A net between the south and north channels crosses the tile row on M7.
Before global route the flow blocks M2 to M6 over the whole row, the
channels between the tiles included, from x 7.344 to 306.450 um and from
y 9.680 to 159.880 um (``lane_route_14``). The blockage stops half a micron
inside the tiles' south and north edges, where their M5 pins are reached
from the channels. M7 has the lowest resistance of the signal layers
(12.5 ohm/um against 36 ohm/um on M3, ``lane_grt_4``). Routed on M3 in the
channels between the tiles, such nets ran about 160 um and four far ends
stayed over the slew limit behind 16x drivers (0.454 ns at SS against
0.32 ns, ``lane_route_9``). Before global route every crossing net gets a
driver of at least 12x, a smaller buffer being swapped for
``BUFx16f_ASAP7_75t_L`` and any other driver followed by one, and the net
is held from that stage's repairs, because a buffer over
the row has no row to stand in. The ECO stage repairs these nets on
extracted wires. The installed global router blocks every layer of an
instance of class BLOCK up to M7, although the abstract obstructs only M1
to M6, so the tile master takes the class CORE for each global route call
(``lane_route_12``).

In ``lane_route_14``, 18 nets crossed the row, 15 of their drivers were
made ``BUFx16f_ASAP7_75t_L``, and global route used 0.79% of M7. The row is
299.1 um wide, 4,673 M7 tracks, of which the M7 power straps cover about a
tenth. The clock trees do not cross the row. The tiles' trunk runs in the
south channel, and the top's tree follows the bands around the row.

Power grid
~~~~~~~~~~

The top's rails on M1 and M2 follow the rows, M5 and M6 straps on a 5.4 um
pitch serve the channels, M7 straps of 0.544 um on a 10.8 um pitch reach
the tiles' M6 supply pins, and an M8 and M9 mesh of 1.6 um straps on a
10.8 um pitch carries the supply from the M9 pins. The memories join the
grid from M4 to M5, and the tile's own grid is M1 and M2 rails with M5 and
M6 straps on a 5.4 um pitch.

Clock plan
~~~~~~~~~~

A tile's registers are clocked up to 280.8 ps after its clock pin at SS,
by the ``max_clock_tree_path`` of the tile's slow view (``full_build_2``),
so ``clk`` reaches the tiles' pins early through a trunk of their own, and
the top's tree is brought to the arrival of the tiles' registers less an
offset of 40 ps (see Tile boundary below).

At both levels each clock gate is placed at the centre of its registers
before the tree is built, so that its gated tree starts beside them. After
the tree each gate is sized to the loads that it drives itself (one drive
step for every six loads, up to ``ICGx5``), and registers more than 35 um
from their clock buffer get a ``BUFx4_ASAP7_75t_L`` of their own beside
them. The tree builder keeps its clusters within 30 um at the top and 25 um
in the tile, and repeats tree wires every 60 um and 40 um. Clock wires are
estimated with the resistance and capacitance of M5, where the trees are
routed. Inside the tile the tree is the tree builder's, from the clock pin
at the centre of the south edge, without dummy loads, and with the 91
clock gates clustered up to eight within 50 um on a leaf buffer: 12 leaf
buffers and 8 delay buffers above the gates, where the builder's defaults
gave 23 and 12 and 108 dummy loads (``tile_tree_trials_1``). Every cell
above the gates is clocked in every load case, so each one weighs on the
partial-load ratio. Its port skew is 41.6 ps at SS and its
clock slew 36.2 ps at TT (``full_build_2``).

The tiles' trunk starts at a ``BUFx16f_ASAP7_75t_L`` above the ``clk`` pin.
It feeds a ``BUFx16f_ASAP7_75t_L`` at the centre of the row, a
``BUFx12f_ASAP7_75t_L`` at the centre of each half of the row, and a
``BUFx12f_ASAP7_75t_L`` below each tile's clock pin. Every tile therefore
sees the same buffers, and the wires from the half-row buffers to the tile
buffers run about 19 to 56 um, by the tile origins. The buffers below the tiles
stand in the top rows of the south band. ``TILE_TRUNK_DELAY`` can add delay
buffers after the first one, and none are set.

Top tree
^^^^^^^^

The top's own registers all stand in the bands around the tile row, and the
tree builder's H-tree over the whole die put its taps on the tiles, where
no buffer can stand. Leaf nets then ran up to 230 um (``lane_route_6``,
``lane_route_8``) and the port skew was 97.2 ps at SS (``lane_route_6``).
The tree above the clock gates and the free registers is therefore rebuilt
along a ring through the centres of the bands
(``flow/ffe_lane/ring_tree.tcl``):

- A trunk leaves a ``BUFx16f_ASAP7_75t_L`` at the port's point of the ring
  in both directions, with a ``BUFx12f_ASAP7_75t_L`` repeater every
  80 um.
- Each cluster of up to 12 free registers within 10 um of one another is a
  branch, on a ``BUFx8_ASAP7_75t_L`` at its centre.
- A clock gate whose own tree, as the tree builder made it, clocks its
  registers within 10 ps of one another at SS is a branch. Any other gate
  is split. Its tree is taken out, its registers are clustered, up to 16
  within 12 um, and each cluster gets a copy of the gate at its centre,
  which drives the cluster alone and is a branch. A far register thus
  joins a cluster beside it instead of getting a buffer stage of its own.
- Each memory is a branch (see Memories below).
- A branch hangs on the trunk net that passes its point of the ring.
  Branches within 25 um of one another on one trunk net share a line of
  ``BUFx2_ASAP7_75t_R`` delay cells at their mean point, the library's
  cheapest delay per unit of power (``scripts/delay_cells.sh``: 59% of
  the power of ``BUFx4_ASAP7_75t_L`` for the same delay; design review
  R28). Each branch takes its clock from the point of the line that
  brings the mean arrival at its registers nearest to its target, through
  a delay cell of its own at the line, so that no branch's wire loads the
  line.
- Delays are set from arrivals on the placement at SS. Each round takes
  the delay of one cell from the branch's own line and moves every branch
  that lies more than half a cell from its target. A branch that would
  return to a count already tried keeps the better one. The rounds, at
  most forty, end when no branch moves.
- The target is the later of two arrivals, the latest branch without
  delay cells and the tiles' registers (their pins' arrival plus the
  tile view's ``max_clock_tree_path``) less 40 ps. Once the rounds settle,
  the target comes down by whole cells while every branch keeps at least
  one. When the tiles' term then falls more than 8 ps before the target,
  delay buffers are added to the tiles' trunk, each only if it brings the
  term nearer the target.

On the placement of ``lane_route_8`` a trunk pitch of 80 um gave the
earliest latest branch (431 ps at SS, against 476 ps at 50 um and 446 ps at
120 um). The beat registers that drive the tiles' ``upd_dir`` pins have one
clock gate per tile, because they stand along the whole row, where the
tree of a single gate would clock them late.

Arrival range
^^^^^^^^^^^^^

Every ``clk`` register of the top, free or gated, must be clocked within
50 ps of every other, at SS and at FF. The range is measured at the tree
stage on placement estimates at both corners (``scripts/clock_spread.tcl``,
``make lane-clock-spread``) and on the routed macro by flat timing with
sign-off's parasitics (``scripts/flat_timing.sh``). Both fail beyond 50 ps
at either corner. At SS the range is shared out as follows: each branch
within half a delay cell of its target (10.4 ps of a 20.8 ps cell), each
register within 5.4 ps of its branch's mean, and the remaining 18.4 ps for
the routed wires (``clock_plan_2``).

The delay lines are set at SS. Their cell, ``BUFx2_ASAP7_75t_L``, has 0.509
of its SS delay at FF, nearer the 0.6 of the trunk's buffers and wires than
the 0.455 of ``BUFx2_ASAP7_75t_R``, so the branches balanced at SS stay
within the bound at FF. At the tree stage the registers spanned 44.4 ps at
FF with it and 65.6 ps with ``BUFx2_ASAP7_75t_R``, for 1.40 times the power
per picosecond (``clock_plan_2``, design review R32).

The range bounds the skew of every path between two of the top's
registers, and with it the hold repair that those paths need. Before this
bound the tree stage of ``full_build_2`` clocked the top's 2,168 ``clk``
registers from 398.9 to 516.3 ps (117.4 ps, ``clock_plan_1``), and
routed, flat timing clocked them from 377.2 to 477.5 ps (100.3 ps,
``own_checks_9``). Three causes set that spread. The delay lines stopped
with branches 26.0 ps before and 28.1 ps after the target, because the
rounds took the delay of one cell from branches that had also moved for
other reasons (61.5 ps in the last round, where a cell gives 25.8 ps). The
trees of the feeder's order gates, which span up to 157 um of the south
band, and of the capture unit's result gate clocked their own registers
over up to 46 and 50 ps. And the memories' buffers, hung on leaf inputs after
the rounds, clocked three clusters of the east column 38 ps late.

Memories
^^^^^^^^

The memories and the tiles are taken off the clock net before the tree is
built. On the tree builder's macro tree the memories were clocked long
before the capture registers. Each memory is a branch of the ring tree
with a ``BUFx12f_ASAP7_75t_L`` at its clock pin. It hangs on the delay line
of the branch that clocks the most registers driving its address, data,
mask and enable pins, and its target is 30 ps before that branch's at SS.
The parts of a split gate count as one gate, and the memory takes the part
nearest to it. A memory is thus clocked ahead of the registers that feed
it, which the memory's hold time of 50 ps needs, and its reads into the
engine gain as much (559.5 ps spare in ``lane_route_14``). The lead is made
of delay cells, so it is about 15 ps at FF, while the hold time comes from
the memory's typical-only view and does not scale. The memories' pins
therefore keep some hold buffers, 44 at the tree stage (``clock_plan_2``),
against a budget of 60 (design review R34). The lead also costs setup into
the memory pins, since the memories move from 5 to 39 ps after the
registers that feed them (``clock_plan_1``) to ahead of them. The flow's
repairs take that setup back where it runs short (design review R35). In ``full_build_2`` each memory hung
beside the nearest buffer that drives only free registers, one stage
after its address registers behind clock gates, and the tree stage put
170 hold buffers on the memories' pins (design review R30).

Tile boundary
^^^^^^^^^^^^^

The tiles' registers are clocked up to 40 ps after the top's. The offset
lets the latest branch without delay set the target, so that no delay
line carries delay that no branch needs (design review R29). The tiles
sit at the offset's full 40 ps only when their term sets the target. In
``full_build_2`` the tiles' term was 439.5 ps (198.7 + 280.8 - 40) and the
latest branch 443.1 ps, so the tiles' registers were clocked 36.4 ps after
the target at the tree stage and 16.8 ps after the top's mean in routed
flat timing (``own_checks_9``).

The offset is paid for in hold on the feeder's paths into the tiles (the
window, 98 bits a tile), and on the configuration, update and reset paths
from the islands into the tiles' north pins. Before hold repair at the
tree stage of ``full_build_2``, 4 endpoints at the tiles' pins lay within
the 20 ps hold margin, none below zero, and the routed top has 5 hold
buffers at tile pins (``clock_plan_1``). The window registers stand at the
tiles' south pins behind up to 320 um of wire from the feeder's order
registers, and the tiles' inputs reach their first registers through the
tile's own wires, which covers the offset. The same offset gives the paths
from the tiles into the gather and capture registers 36 ps more hold and
costs them as much setup.

.. list-table:: Ways of closing the tile boundary
   :header-rows: 1

   * - Way
     - Hold into the tiles
     - Cost
   * - The top 40 ps ahead of the tiles' term (built)
     - 5 hold buffers at tile pins (``clock_plan_1``)
     - tile-to-top paths lose up to 40 ps of setup
   * - The top at the tiles' term (offset 0)
     - no skew across the boundary
     - every delay line carries about 36 ps more, about 1.4 ``BUFx2_ASAP7_75t_R``
       cells a branch; at an offset of 10 ps the lines held 320 cells
       where 40 ps needed 278 (``ring_tree_trials_2``)
   * - Windows launched from registers on the tiles' trunk
     - no skew on the 784 window bits
     - the trunk reaches the tile pins at 198.7 ps, so those registers need
       a delay line of about 280 ps each tile, clocked in every load case,
       and the skew moves to the feeder's own paths into them

The first way is built, because it costs the fewest cells that run in
every load case.

Scan order
^^^^^^^^^^

The top's three chains are stitched after placement and ordered again once
the tree is built (``flow/ffe_lane/scan_order.tcl``). A cluster is the set
of registers on one leaf clock net. Each chain visits its clusters from
the latest mean arrival to the earliest, in bands of 5 ps, and within a
band the nearest cluster next. Arrivals are the early ones of the fast
corner, where shift hold is signed off (design review R36). Inside a cluster it takes the nearest
register next. Every link inside a cluster therefore joins two registers
on one net, and every link between clusters runs from a later cluster to
an earlier one or to one at most 5 ps later. The ``clk`` registers are
split between ``scan_in[16]`` and ``scan_in[17]`` by their x position, the
western half on the first, and ``scan_in[18]`` takes the 385 ``ring_clk``
registers. No chain ends on a synchronizer's first stage. The chains hold
1,084, 1,084 and 385 registers, as before the reorder (``lane_route_16``).

In ``full_build_2`` the chains ran in bands of 10 rows across the die
without regard to the clock. Before hold repair at the tree stage, 1,743
scan inputs lay within the 20 ps hold margin, 318 of them below zero, and
1,218 of those 1,743 between 10 and 20 ps (``clock_plan_1``).

Hold repair
^^^^^^^^^^^

Hold is repaired to a margin of 20 ps at the tree stage and at global
route, and to 15 ps in the ECO round, since routing moves the arrivals of
separate leaf nets apart. A scan input whose chain link comes from a
register on its own leaf net is repaired to 5 ps instead, at every stage:
its launch and capture share one net, and the routed link only adds delay.
This settles the links inside clusters, which start between 10 and 20 ps
of hold slack at FF on placement estimates.

The routed top may hold at most 2,000 hold buffers, as counted by
``scripts/measure_cells.sh`` by what they drive. ``full_build_2`` holds
4,625, 28.6% of its 16,172 cells: 2,071 that drive only scan inputs, 2,379
that drive logic, 170 that drive memory pins and 5 that drive tile pins
(``clock_plan_1``).

.. list-table:: Figures of the top's clock plan
   :header-rows: 1

   * - Figure
     - Bound
     - ``full_build_2``
     - ``lane_route_16``
   * - range of the ``clk`` registers' arrivals, tree stage, SS and FF
     - 50 ps each
     - 117.4 ps and not measured (``clock_plan_1``)
     - 23.7 and 44.4 ps
   * - the same, routed, flat timing at SS
     - 50 ps
     - 100.3 ps (``own_checks_9``)
     - not measured
   * - hold buffers in the routed top
     - 2,000
     - 4,625 (``clock_plan_1``)
     - 1,786
   * - of them on memory pins
     - 60
     - 170
     - 45
   * - memory clock against its feeding branch, tree stage, SS
     - 30 ps ahead
     - 4.9 to 38.5 ps after it (``clock_plan_1``)
     - 30 ps ahead within half a cell

Memory figures are estimates on the memory's typical-only model.

The trunk and the delay lines are clocked in every load case. The delay
cells drew 0.419 mW at TT in ``full_build_2``, against 0.865 mW for the
320 ``BUFx4_ASAP7_75t_L`` of ``lane_route_14``. ``lane_route_16`` has 470
delay cells (358 in lines and 112 taps); their power was not simulated. The ``clk`` port skew was
40.2 ps at SS against 50 ps, and the clock slew 39.1 ps at TT against
60 ps (``full_build_2``, estimates).

``ring_clk`` enters on the west edge and has the tree builder's tree. Its
385 registers (the ring slice, the ring side of the crossing and its reset
synchronizer) stand at the west edge, in the west band and the west end of
the south band. Its port skew is 41.7 ps at SS (``lane_route_14``,
estimate).

Crossing detail
---------------

The reference model and the RTL follow these register equations exactly.
All right-hand sides are values before the edge.

Reset synchronizers, which have no reset of their own:

.. code-block:: text

   clk:      r1 <= rst_n;  r2 <= r1;   c_rst   = !r2
             q1 <= rs2;    q2 <= q1;   c_rring = !q2      (ring reset state)
             engine_rst <= c_rst                          (engine, one copy per group)
             tile_rst_n[t] <= r2                          (top, one per tile)
             tile: pin <= rst_n; copy <= pin; state reset = !copy
   ring_clk: rs1 <= rst_ring_n; rs2 <= rs1; r_rst = !rs2
             p1 <= r2;     p2 <= p1;   r_rclk  = !p2      (compute reset state)

Ring side, at each ring edge:

.. code-block:: text

   if r_rst:
       every ring register to its reset value, dirty <= 1,
       out_valid <= 0, out_data <= 0
   else:
       out_valid <= in_valid
       if in_valid: out_data <= frame with hop - 1 (and read data if consumed)
       apply a consumed write (registers 0 to 9 also set wrote = 1)
       if r_rclk:
           req <= 0, ack1 <= 0, ack2 <= 0, busy <= 0, loaded <= 0, dirty <= 1
           rreq <= 0, rack1 <= 0, rack2 <= 0, rbusy <= 0, rsettle <= 0
           if rbusy or write to register 10:
               rb_data <= 0, rb_refused <= 1, rb_complete <= 0
           (a write to register 10 is dropped)
       else:
           ack1 <= ack; ack2 <= ack1; rack1 <= rack; rack2 <= rack1
           done = busy and ack2 == req
           if done: loaded <= 1
           if (not busy or done) and dirty:
               held <= registers; req <= !req; busy <= 1; dirty <= wrote
           else:
               if done: busy <= 0
               if wrote: dirty <= 1
           if rbusy and rsettle == 0 and rack2 == rreq:
               rsettle <= 3; rb_sample <= {c_hold, c_refused, c_complete}
           if rsettle == 1:
               rbusy <= 0; {rb_data, rb_refused, rb_complete} <= rb_sample
           if rsettle != 0: rsettle <= rsettle - 1
           if write to register 10 and not rbusy:
               select <= data[15:0]; rreq <= !rreq; rbusy <= 1

Compute side, at each ``clk`` edge:

.. code-block:: text

   if c_rst:
       every compute register to its reset value (ready <= 0)
   elif c_rring:
       req1, req2, ack, rreq1, rreq2, rack <= 0; transfer and readback
       sequences idle; cfg_valid <= 0, apart from the tile freeze write
       of a loaded freeze shadow; shadows, ready and traffic kept
   else:
       req1 <= req; req2 <= req1; rreq1 <= rreq; rreq2 <= rreq1
       transfer start at s: idle and req2 != ack
       freeze shadow and tile freeze write: s + 7 and s + 10, cancelled
                            by c_rst only once the shadow has loaded
       readback start at b: transfer idle and not starting, readback idle,
                            rreq2 != rack

``status`` reads ``{rb_complete, r_rclk, loaded, rb_refused, rbusy, busy or
dirty}`` in bits 5..0. ``rb_sample`` and ``rsettle`` are reset only by
``r_rst``, like ``rb_data``. ``c_complete`` is held with ``c_hold`` at edge
``b + 3``: the capture block flag before edge ``b + 1`` for a served capture
buffer read, and 0 otherwise.
