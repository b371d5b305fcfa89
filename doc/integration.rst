Sepiolite-FFE lane integration
==============================

``ffe_lane`` is a hard macro with eight placed copies of the tile
``ffe_tile`` and four ``fakeram7_256x32`` memories inside it. Lane
integration receives it as the views that ``make -j 3 handoff`` writes to
``build/handoff/`` from the final databases of both levels. The manifest
there gives the commit of the checkout that wrote the views, the checksum
of each level's database with the run named on make's command line, and
every file's size and checksum. The databases of ``tile_route_4`` and
``lane_route_14`` have the checksums ``1611ab745b553eff`` and
``008ece7703e2f419`` (the first 16 digits of sha256). ``scripts/check_handoff.sh`` reads the
views back (see `Read-back checks`_).

The macro is not signed off, because its partial-load power misses the
target (see `Open items`_). Both levels end ``SIGNOFF PASS`` with the
release bars in run ``release_1`` (``runs/release_1.rst``), the tile on the
database of ``tile_route_4`` and the top on that of ``lane_route_14``. The
figures below name their run: ``tile_route_4`` for the tile,
``lane_route_14`` for the top, ``own_checks_8`` for the project's own
checks and ``handoff_6`` for the hand-off views. A figure from an earlier
run says so, and the records of all runs are in ``runs/``. A figure that
rests on the memory's typical-only timing view or on a timing abstract of
the tile is marked as an estimate. The own checks pass except the
partial-load power ratio, which is just over its limit.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``ffe_tile`` (``tile_route_4``)
     - ``ffe_lane`` (``lane_route_14``)
   * - setup at SS
     - +22.0 ps
     - +10.3 ps; flat, with the tiles, +4.1 ps
   * - hold at FF
     - +6.2 ps
     - +8.9 ps; flat, with the tiles, +8.9 ps
   * - ``clk`` port skew at SS (limit 50 ps)
     - 40.8 ps
     - 43.2 ps
   * - clock slew at TT (limit 60 ps)
     - 35.9 ps
     - 39.9 ps
   * - signal slew at SS (limit 0.32 ns)
     - 0 pins over, worst 0.261 ns
     - 0 pins over, worst 0.282 ns
   * - static IR drop
     - 0.34% (limit 0.7%)
     - 1.02% ``VDD``, 1.28% ``VSS`` (limit 2.3%)
   * - outline
     - 5,445.9 um2
     - 55,684.5 um2
   * - cells, fill and taps aside (``scripts/measure_cells.sh``)
     - 24,431
     - 16,686 of the top's own, 212,134 in the macro

The top's timing and IR drop figures are estimates, because every path
through a memory is timed on its typical-only view, the memories' power
comes from that model, and the top's sign-off times the tiles through their
timing models. The flat figures come from ``scripts/flat_timing.sh`` on
both netlists and sign-off's parasitics, in both modes. The tile's skew
and slew figures are those of its release run in ``release_1``, on the
same database. Neither level has an antenna check, because the kit has no
antenna rules.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout; the top's GDS holds the tile's layout merged in
   * - ``LEVEL.v``
     - routed netlist; the top holds ``u_tile_0`` to ``u_tile_7`` as
       instances of ``ffe_tile``
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of each extraction corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints of each mode, written out with the port
       budgets referred to the register nearest the routed tree's mean
       arrival
   * - ``LEVEL.lef``
     - abstract: signal pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the functional mode, one corner a file
   * - ``pin_order.txt``
     - the top's pin order, written by ``scripts/pin_order.tcl``

Each timing model is written in an OpenROAD session that has only its own
corner loaded, from the functional constraints with every
``set_driving_cell`` and ``set_load`` removed, so that no arc counts an
input driver or an output load of the constraints. The top's models are
written against the tile's hand-off models.

The delay arcs of a model (clock to output, and the clock tree paths) are
nominal, and the user's own 5% cell derates apply to them as to any cell.
The setup and hold arcs carry the committed derates, with the data late and
the capture clock early for setup and the reverse for hold, because one
constraint value folds the data and clock paths together and a derate on
the user's side cannot reach them. OpenROAD's ``write_timing_model`` leaves
every derate out, so ``flow/common/view_arcs.tcl`` times each constraint
arc again with the derates and writes that value in its place. It first
checks that the same search without derates gives the model's own value for
every constraint arc (1,080 in the top's model, 552 in the tile's,
``handoff_6``). The user must therefore derate the macro's cell delays by
5% and its constraint arcs not at all, as the committed constraints do.

The tile's views that the top's own flow and sign-off read (``make
tile-views``, ``flow/common/views.tcl``) are written in the same way, with
derated setup and hold arcs and no output load in the arrivals, so the
top's flow and its sign-off run use the same tile arcs that the hand-off
views carry. The kit has one set of extraction rules, so the three SPEF
files of a level carry the same values. The flow's own ``6_final.sdc`` is
not handed off, because it holds a false path on ``scan_en`` that only its
timing repair uses.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``ffe_lane``
     - ``ffe_tile``
   * - outline (LEF ``SIZE``)
     - 333.72 x 166.86 um, long edge south
     - 36.018 x 151.2 um
   * - signal pins
     - 291 on the south edge (M5), 108 on the west edge (M4)
     - 113 south, 56 north (M5)
   * - pin shape
     - 0.024 x 0.240 um
     - M5 width, four M5 pitches long
   * - supply pins
     - ``VDD`` and ``VSS`` on M8 (horizontal) and M9 (vertical)
     - ``VDD`` and ``VSS`` on M6
   * - obstructions
     - M1 to M7 over the whole outline
     - M1 to M6 over the whole outline

The south edge carries, from west to east, ``adc_data[0]`` to
``adc_data[223]``, ``adc_valid``, ``clk``, ``dec_data[0]`` to
``dec_data[63]`` and ``dec_valid``, spread evenly and centred on the edge.
``adc_data`` keeps the front end's slot order: slot ``s`` is bits
``7s+6..7s`` and carries sub-channel ``bitrev5(s)``, slot 0 westmost and
bit 0 of each slot at its west end. The west edge carries, from south to
north, ``rst_n``, ``ring_clk``, ``rst_ring_n``, ``ring_in_valid``,
``ring_in_data[0..31]``, ``ring_out_valid``, ``ring_out_data[0..31]``,
``scan_en``, ``scan_in[0..18]`` and ``scan_out[0..18]``. ``pin_order.txt``
lists the same order one ``edge pin`` pair a line, and it is generated from
that rule, never edited.

Port timing budgets
-------------------

Budgets are input and output delays outside the macro, counted from the
mean clock arrival at the macro's registers. The constraints assume that a
``BUFx2_ASAP7_75t_R`` drives every input and that outputs drive 10 fF on
``dec_*`` and ``ring_out_*`` and 4 fF elsewhere. The Liberty models carry
no driver, so the integrator's own driver and load apply.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (``clk`` 1.0 GHz, ``ring_clk`` 125 MHz)
     - ``shift`` (both 100 MHz)
   * - ``adc_valid``, ``adc_data``
     - ``clk``
     - input 400 ps max, 0 min
     - 40% of the period
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - output 500 ps max, 0 min
     - 40%
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 3.6 ns (45%) max, 0 min
     - 40%
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 3.6 ns (45%) max, 0 min
     - 40%
   * - ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``clk``
     - 40%; setup of ``scan_in[15:0]`` into the tiles and of every
       ``scan_out`` is timed in ``shift`` only
     - 40%
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``ring_clk``
     - 40%
     - 40%
   * - ``rst_n``, ``rst_ring_n``
     - none
     - 400 ps to the synchronizer, bounded to 1,000 ps in all, no hold
     - same

Every ``clk`` port register is clocked within 43.2 ps of the mean arrival
at the slow corner, 37.2 ps at the typical and 33.4 ps at the fast one,
against sign-off's limit of 50 ps, and every ``ring_clk`` port register
within 41.7 ps at the slow corner (``lane_route_14``). The budgets above
therefore hold as given.

Clocks
------

``clk`` enters on the south edge at x 255.18 um, between ``adc_valid`` and
``dec_data[0]``. ``ring_clk`` enters on the west edge. Neither is divided or
forwarded. The Liberty models count the insertion delay into every arc, so
the integrator balances the lane's clock to the macro's pin only.

.. list-table::
   :header-rows: 1

   * - Mean arrival at the registers, flat (estimate)
     - slow
     - typical
     - fast
   * - ``clk``, every register of top and tiles
     - 405.4 ps
     - 308.6 ps
     - 252.6 ps
   * - ``ring_clk``
     - 193.2 ps
     - 142.7 ps
     - 114.0 ps

These come from ``scripts/check_handoff.sh`` on the hand-off netlists and
SPEF files of ``tile_route_4`` and ``lane_route_14`` (``handoff_6``), with
no driver at the clock pin. They are estimates, because the memories' clock
pins load the tree through their typical-only model. Flat timing with
sign-off's own parasitics and a ``BUFx2_ASAP7_75t_R`` at the pin
(``lane_route_14``) has the tiles' registers clocked 12.4 ps ahead of the
top's mean at the slow corner and 2.8 ps ahead at the fast one. With the
tile trunk's two delay buffers of ``lane_route_4`` they were 97.9 and
54.3 ps after it.

The top's own registers stand in the bands around the tile row, so its
clock tree follows them. A trunk leaves the ``clk`` port both ways along the
line through the centres of the south band, the west band, the north band
above the tiles and the memory channel of the east column, with a
``BUFx12f_ASAP7_75t_L`` repeater every 80 um. Each clock gate, and each
cluster of up to 12 free registers within 10 um of one another, is a branch
on the trunk net that passes its point of the ring. Branches within 25 um of
one another on a trunk net share a line of ``BUFx4_ASAP7_75t_L`` delay
cells, and each branch takes its clock from the point of that line that
brings the mean arrival at its registers to one target. The target is the
later of the latest branch without delay and the tiles' registers (their
clock pins' arrival and the tile's 282 ps insertion delay at SS) less
10 ps. The clock gates' own trees are the tree builder's. The tiles have a
trunk of their own from the port, with one buffer for each half of the row
and one at each tile pin. A pitch of 50 um made the latest branch 476 ps
at SS on the placement of ``lane_route_8``, with 682 delay cells, and a
pitch of 120 um made it 446 ps on longer wires; 80 um gave 431 to 444 ps.

.. list-table:: Clock tree of ``lane_route_14`` (tree stage, SS, placement estimates)
   :header-rows: 1

   * - Item
     - Value
   * - trunk repeaters
     - 10 (5 each way)
   * - branches
     - 72 (48 clock gates, 24 clusters of 98 free registers)
   * - delay cells
     - 320 in 36 lines
   * - target
     - 470.4 ps (tile clock pins at 198.4 ps, latest branch without delay
       441.4 ps)
   * - branch means against the target
     - -12.9 to +17.4 ps
   * - mean arrival at the top's ``clk`` registers
     - 477.4 ps free, 467.2 ps behind clock gates

Routed, with sign-off's parasitics and a ``BUFx2_ASAP7_75t_R`` at the pin,
the top's 2,168 ``clk`` registers are clocked from 412.6 to 506.8 ps at SS
(mean 441.2 ps) and the tiles' 14,680 from 409.7 to 483.4 ps (mean
428.8 ps), by flat timing of ``lane_route_14``. These are estimates for the
reason given above.

``ring_clk`` is asynchronous to ``clk`` and runs at 125 MHz. Configuration
crosses from ``ring_clk`` to ``clk`` as held data with a request toggle, and
readback crosses back as a held result with an acknowledge toggle. Both
toggles and both reset states pass two-flop synchronizers. The constraints
bound every crossing path to 1,000 ps with ``set_max_delay
-ignore_clock_latency`` and remove its hold check. The lane needs no
relation between the two clocks.

Resets
------

Both reset pins are active low and may change at any time, because each
enters only a two-flop synchronizer in its own domain. The figures of this
section are the RTL's at commit ``4b624df``, from the block specification's
register equations. Edges are ``clk`` edges, and ``e0`` is the first edge
that sees ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rst_n``
     - ``rst_ring_n``
   * - minimum low time
     - 48 ``clk`` cycles
     - 4 ``ring_clk`` cycles
   * - synchronizer
     - 2 ``clk`` edges
     - 2 ``ring_clk`` edges
   * - top's compute state leaves reset
     - at edge ``e0 + 2``
     - kept throughout
   * - adaptation engine leaves reset
     - at edge ``e0 + 3``, 1 edge after the top's compute reset
     - kept throughout
   * - tiles' state leaves reset
     - at edge ``e0 + 5``, 3 edges after the top's compute reset
     - kept throughout
   * - ring slice leaves reset
     - kept throughout; sees the compute release within 3 ``ring_clk``
       cycles
     - at the third ``ring_clk`` edge that sees the pin high
   * - first cycle of service
     - the first ``adc_valid`` accepted is at edge ``s + 10``, where ``s``
       is the start of the first configuration transfer after the ring sees
       the release; status bit 3 reads 1 from then on
     - the first ring frame is registered at the third ``ring_clk`` edge
       that sees the pin high; ``clk`` traffic continues throughout

While ``rst_n`` is low ``adc_valid`` is ignored and ``dec_valid`` stays
low. A reset of either domain abandons a configuration transfer or readback
in flight, which the master sees in the status register.

Scan
----

``scan_en`` is held low in ``func`` and high in ``shift``. It selects the
scan input of every flop and opens every clock gate. The scan flop has
only an inverted output, so a chain of odd length (each tile's chain of 917
flops, and the ring chain) shifts its data out inverted, and a chain of even
length shifts it out true.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - two in each tile ``t``
     - ``scan_in[2t+1:2t]``, ``scan_out[2t+1:2t]``
     - ``clk``
     - 1,835 a tile, 917 and 918 a chain (``tile_route_4``)
   * - top, two chains
     - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``clk``
     - 1,084 a chain (``lane_route_14``)
   * - top, ring chain
     - ``scan_in[18]``, ``scan_out[18]``
     - ``ring_clk``
     - 385 (``lane_route_14``)

The scan shift simulation of ``own_checks_8`` traced and flushed all 19
chains of the final top of ``lane_route_14`` with its eight tiles, 17,233
flops (1,835 in each tile, 2,553 at the top), every flop on a chain. It
flushed the two chains of the final tile of ``tile_route_4`` on their own
as well.

Power grid
----------

The top's mesh carries ``VDD`` and ``VSS`` on M9 straps of 1.6 um, 32 a
net, running north to south, and on M8 straps of 1.6 um, 16 a net, running
west to east, both on a 10.8 um pitch. The lane grid connects to the M9
straps from above. The LEF draws the straps of both layers as supply pins,
so that lane wiring keeps clear of them. M7 straps join the tiles' M6 pins.

The specification's static drop of 3% per rail is shared between the
levels, because their drops add: 2.3% for the top's grid from its M9 pins to
the tiles and memories, and 0.7% for a tile's own grid. The lane's grid
above the M9 pins is outside that budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Worst static drop
     - Run
   * - ``ffe_tile``
     - 0.7%
     - 0.34%
     - ``tile_route_4``
   * - ``ffe_lane``
     - 2.3%
     - 1.28% on ``VSS`` and 1.02% on ``VDD``, with 2 mW a memory
       (estimate)
     - ``lane_route_14``

Routing over the macro
----------------------

M1 to M7 are blocked over the whole outline. M8 and M9 carry only the
macro's mesh, and the abstract draws every strap as a supply pin, so lane
signals may use the tracks between the straps on those two layers. A lane
wire over the macro couples into the mesh only, since the macro has no
signal wire above M7.

Power
-----

Standard-cell power of the whole macro comes from three windows of the same
testbench on the final netlists of ``tile_route_4`` and ``lane_route_14``,
with sign-off's parasitics of each level (``own_checks_8``). One zero-delay
simulation of the netlists gives the activity (SAIF, every one of 749,142
pins annotated). The slow corner reads the same activity with the kit's SS
Liberty and the SS parasitics (``scripts/power_ratios.sh --liberty-corner
SS --saif-from``). The memories' power comes from their typical-only model
and is an estimate at both corners.

.. list-table::
   :header-rows: 1

   * - Case, window
     - Typical corner: standard cells (clock tree, clock gates, flops, logic)
     - Share of full load, typical
     - Slow corner: standard cells (leakage)
     - Share of full load, slow
   * - workload (full load), 38,399 ns
     - 92.776 mW (17.594, 0.966, 21.364, 52.891), memories 4.654 mW
     - 100%
     - 80.407 mW (4.167), memories 4.654 mW
     - 100%
   * - idle (ADC valid low, state kept), 3,184 ns
     - 6.436 mW (4.763, 0.293, 0.491, 0.895), memories 0
     - 6.9% (limit 15%)
     - 10.588 mW (6.131)
     - 13.2%
   * - partial (taps 7 to 10 disabled, adaptation frozen), 4,538 ns
     - 65.059 mW (13.772, 0.758, 14.747, 35.820), memories 0
     - 70.12% (limit 70%), over the limit
     - 58.030 mW (5.080)
     - 72.2%, over the limit

The project judges the ratios at the typical corner, the corner of
sign-off's power check. There the partial case is 0.12 points over its
limit (66.8% with the memories, an estimate), and it is listed as open.
The ring tree's trunk and delay lines are clocked in every case, so they
weigh on the partial case as on the workload. At the slow corner the cells
leak about 7 times as much, the same few milliwatts in every case, which
takes the partial case further over. The partial case read 69.98% at the
typical corner on ``lane_route_9`` (``own_checks_6``) and 70.09% on
``lane_route_11`` (``own_checks_7``), and the earlier RTL of ``31aef09``
read 91.3% (``own_checks_2``).

Sign-off's own power check reads 111.3 mW for the top at the typical
corner (``lane_route_14``). It counts each tile at the 10.29 mW of the
tile's own sign-off run, so it is an estimate and is not compared with the
table above.

Estimates and abstractions
--------------------------

- The memories have a typical view only. Every top path through a memory
  is timed with 10% derates either way and is an estimate, as are the
  memories' power and their share of the IR drop.
- The top's flow and sign-off time the tiles through their timing models,
  which carry derated setup and hold arcs and no output load, so the top's
  own slack leaves out paths inside the tiles. Only flat timing
  (``scripts/flat_timing.sh``) sees them, and it passes in both modes at
  both corners on ``lane_route_14``.
- The top's hand-off models are written against the tile's hand-off
  models, not the tile's netlist.
- The three SPEF files of a level come from the kit's one set of extraction
  rules.

Open items
----------

The two power items are listed as pending in ``signoff/pending``. Flat
timing of the whole macro and the top's hold at the fast corner are closed
on ``lane_route_14``. One ``make signoff`` in a clean checkout rebuilt
both levels to the same databases, by sha256, with the same verdicts and
own-check figures (``full_build_1``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - partial-load power, typical corner
     - 70.12% of the workload's standard-cell power (65.059 of 92.776 mW)
       against 70%
     - ``own_checks_8``
   * - partial-load power, slow corner
     - 72.2% of the workload's standard-cell power (58.030 of 80.407 mW)
       against 70%; the ratios are judged at the typical corner
     - ``own_checks_8``
   * - surviving mutants
     - both levels meet the bars; the survivors are listed in the README,
       and the reasons why no bench at the ports can catch them are in
       ``runs/mutants_1.rst``
     - ``release_1``
   * - design review R28 to R31
     - the delay lines' always-on power, the clock tree's target, the
       memories' clock source and the spread of the top's register clocks,
       found after the top was built (``doc/design_review.rst``); sign-off
       and flat timing pass with each of them
     - ``lane_route_14``, ``ring_tree_trials_2``

Read-back checks
----------------

``make handoff-check`` (``scripts/check_handoff.sh``) reads the views as a
user would, and fails when a check fails or cannot run:

- The LEF's signal pins, sorted by edge and position, equal
  ``pin_order.txt`` line by line, and every pin's layer and rectangle
  equals the routed DEF's. Supply pins are on M8 and M9 and obstructions on
  M1 to M7 (the tile: M6, and M1 to M6).
- The pins of each Liberty model, less ``VDD`` and ``VSS``, equal the
  netlist's ports bit by bit, with their directions.
- The setup arc of ``adc_data[0]`` and the clock-to-output arc of
  ``dec_data[0]`` in the top's model of each corner agree with flat timing
  of both netlists and SPEF files within 5 ps. Both sides are timed with
  no input transition, 10 fF on the output, no uncertainty and the 5%
  derates of the committed constraints, which scale the model's delay arcs
  as they would in the lane's timing.

On the views of ``tile_route_4`` and ``lane_route_14`` (``handoff_6``)
every check passes, as it did on the earlier views of ``handoff_4`` and
``handoff_5``:

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Liberty
     - Flat
     - Difference
   * - setup, ``adc_data[0]``
     - slow, typical, fast
     - -167.70, -155.40, -142.77 ps
     - -167.70, -155.40, -142.77 ps
     - 0, 0, 0 ps
   * - clock to output, ``dec_data[0]``
     - slow, typical, fast
     - 587.70, 420.06, 323.33 ps
     - 588.05, 420.40, 323.65 ps
     - -0.35, -0.34, -0.32 ps

The views of ``handoff_3``, written before the constraint arcs carried the
derates and with the constraints' loads in the arrivals, fail this check at
the slow corner by 29.1 ps on the setup arc and by 28.3 ps on the
clock-to-output arc.

Each check was seen to fail on a damaged copy of the views: two ADC pins
swapped in the top's LEF (order and DEF check), ``dec_data[5]`` removed from
the top's typical model (port check), and the setup arc of ``adc_data[0]``
moved by 40 ps in the slow model (arc check, ``handoff_3``) and by 6 ps
(``handoff_4``). These cases were not repeated on the views of
``handoff_6``.
