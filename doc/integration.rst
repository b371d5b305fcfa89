Sepiolite-FFE lane integration
==============================

``ffe_lane`` is a hard macro with eight placed copies of the tile
``ffe_tile`` and four ``fakeram7_256x32`` memories inside it. Lane
integration receives it as the views that ``make -j 3 handoff`` writes to
``build/handoff/`` from the final databases of both levels. The manifest
there gives the commit of the checkout that wrote the views, the checksum
of each level's database with the run named on make's command line, and
every file's size and checksum. The databases of ``tile_route_5`` and
``lane_route_18`` have the checksums ``a9d366b7df604703`` (tile) and ``2fc0f74a7f45316f``
(top), the first 16 digits of sha256. ``scripts/check_handoff.sh`` reads
the views back (see `Read-back checks`_).

Both levels end ``SIGNOFF PASS`` with the release bars in run
``release_3`` (``runs/release_3.rst``) on the databases of ``tile_route_5``
and ``lane_route_18``. The project's own checks (``own_checks_10``) pass 7 of 9,
and three of their items stay open (see `Open items`_). The figures below name their run:
``tile_route_5`` and ``lane_route_18`` for the levels, ``own_checks_10``
for the project's own checks and ``handoff_9`` for the hand-off views. A
figure from an earlier run says so, and the records of all runs are in
``runs/``. A figure that rests on the memory's typical-only timing view or
on a timing abstract of the tile is marked as an estimate.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``ffe_tile`` (``tile_route_5``)
     - ``ffe_lane`` (``lane_route_18``)
   * - setup at SS
     - +22.0 ps
     - +12.4 ps; flat, with the tiles, +12.4 ps
   * - hold at FF
     - +6.3 ps
     - +5.8 ps (+8.8 ps at TT); flat, with the tiles, +5.8 ps (+5.8 ps in the shift mode)
   * - shift mode, ``scan_en`` to every SE pin
     - 1,926 pins: setup +3.985 ns at SS, hold +19.2 ps at FF
     - 2,648 pins: setup +1.985 ns at SS, hold +17.7 ps at FF; flat, with the tiles, 18,048 SE pins of the macro, setup +1.958 ns at SS, hold +47.1 ps at FF
   * - shift mode, worst of all paths
     - setup +2.752 ns at SS, hold +6.3 ps at FF
     - setup +113.6 ps at SS (``rst_n`` into its synchronizer, bounded to 1,000 ps), hold +5.8 ps at FF
   * - ``clk`` port skew at SS (limit 50 ps)
     - 42.1 ps
     - 24.8 ps
   * - clock slew at TT (limit 60 ps)
     - 34.8 ps
     - 47.2 ps
   * - signal slew at SS (limit 0.32 ns)
     - 0 pins over, worst 0.279 ns
     - 0 pins over, worst 0.271 ns
   * - static IR drop
     - 0.30% ``VDD``, 0.27% ``VSS`` (limit 0.7%)
     - 1.02% ``VDD``, 1.28% ``VSS`` (limit 2.3%)
   * - outline
     - 5,445.9 um2
     - 55,684.5 um2
   * - cells, fill and taps aside (``scripts/measure_cells.sh``)
     - 24,302
     - 13,431 of the top's own, 207,847 in the macro

The top's timing and IR drop figures are estimates, because every path
through a memory is timed on its typical-only view, the memories' power
comes from that model, and the top's sign-off times the tiles through their
timing models. The flat figures come from ``scripts/flat_timing.sh`` on
both netlists and sign-off's parasitics, in both modes. The tile's skew
and slew figures are those of its recorded sign-off run on the same
database. Neither level has an antenna check, because the kit has no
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
     - timing model of both modes, one corner a file
   * - ``pin_order.txt``
     - the top's pin order, written by ``scripts/pin_order.tcl``

Each timing model is written in an OpenROAD session that has only its own
corner loaded, from the functional constraints with every
``set_driving_cell`` and ``set_load`` removed, so that no arc counts an
input driver or an output load of the constraints, and with ``scan_en``
left free, so that the model carries the shift paths and the checks of
``scan_en`` for the user's shift mode. The top's models are written
against the tile's hand-off models.

The delay arcs of a model (clock to output, and the clock tree paths) are
nominal, and the user's own 5% cell derates apply to them as to any cell.
The setup and hold arcs carry the committed derates, with the data late and
the capture clock early for setup and the reverse for hold, because one
constraint value folds the data and clock paths together and a derate on
the user's side cannot reach them. OpenROAD's ``write_timing_model`` leaves
every derate out, so ``flow/common/view_arcs.tcl`` times each constraint
arc again with the derates and writes that value in its place. It first
checks that the same search without derates gives the model's own value for
every constraint arc (1,088 in the top's model, 556 in the tile's,
``handoff_9``). The user must therefore derate the macro's cell delays by
5% and its constraint arcs not at all, as the committed constraints do.

The tile's views that the top's own flow and sign-off read (``make
tile-views``, ``flow/common/views.tcl``) are written in the same way, with
derated setup and hold arcs and no output load in the arrivals, so the
top's flow and its sign-off run use the same tile arcs that the hand-off
views carry. The kit has one set of extraction rules, so the three SPEF
files of a level carry the same values. The flow's own ``6_final.sdc`` is
not handed off, because it holds a setup false path on ``scan_en`` that
only its timing repair uses.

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
   * - ``scan_en``
     - ``clk``
     - held low, not timed
     - input 40% max, 0 min, to every scan flop and clock gate SE pin
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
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

Every ``clk`` port register is clocked within 24.8 ps of the mean arrival
at the slow corner, 30.6 ps at the typical and 35.4 ps at the fast one,
against sign-off's limit of 50 ps, and every ``ring_clk`` port register
within 40.3 ps at the slow corner (``lane_route_18``). The budgets above
therefore hold as given. In the shift mode ``scan_en`` reaches every
register, so all 2,168 ``clk`` registers of the top count as port
registers there, within 42.9 ps of the mean at SS against the shift
mode's bound of 500 ps.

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
     - 410.1 ps
     - 314.0 ps
     - 258.2 ps
   * - ``ring_clk``
     - 194.7 ps
     - 143.3 ps
     - 114.0 ps

These come from ``scripts/check_handoff.sh`` on the hand-off netlists and
SPEF files of ``lane_route_18`` (``handoff_9``), with no driver at the
clock pin. They are estimates, because the memories' clock pins load the
tree through their typical-only model. Flat timing with sign-off's own
parasitics and a ``BUFx2_ASAP7_75t_R`` at the pin (``own_checks_10``) has
the top's 2,168 ``clk`` registers clocked from 390.4 to 451.4 ps at SS
(mean 408.4 ps), a range of 61.0 ps that is over the clock plan's bound of
50 ps and open, and the tiles' 14,680 from 419.7 to 498.7 ps (mean
438.9 ps), 30.4 ps after the top's mean at SS and 35.3 ps after it at FF.

The top's own registers stand in the bands around the tile row, so its
clock tree follows them, as the specification's Clock plan gives it. A
trunk leaves the ``clk`` port both ways along the line through the centres
of the south band, the west band, the north band above the tiles and the
memory channel of the east column, with a ``BUFx12f_ASAP7_75t_L`` repeater
every 80 um. Each clock gate, each cluster of free registers and each
memory is a branch on the trunk net that passes its point of the ring, and
each branch takes its clock through a line of ``BUFx2_ASAP7_75t_L`` delay
cells that brings the mean arrival at its registers to one target. A clock
gate whose own tree would spread its registers over more than 10 ps is
split into clusters with a copy of the gate each. Each memory hangs on the
line of the gate that clocks most of its feeding registers, 30 ps ahead of
it. The tiles have a trunk of their own from the port, with one buffer for
each half of the row and one at each tile pin.

.. list-table:: Clock tree of ``lane_route_18`` (tree stage, SS, placement estimates)
   :header-rows: 1

   * - Item
     - Value
   * - trunk repeaters
     - 10 (5 each way)
   * - branches
     - 100 in 35 groups: 73 clock gates (6 split into 25 more), 23 clusters
       of 98 free registers, 4 memories
   * - delay cells
     - 346 ``BUFx2_ASAP7_75t_L`` in 35 lines
   * - target
     - 442.9 ps, the latest branch without delay (the tiles' term 435.5 ps:
       clock pins at 196.6 ps, 278.9 ps inside, 40 ps offset)
   * - branch means against the target
     - -10.1 to +13.3 ps
   * - the top's 2,168 ``clk`` registers
     - 430.7 to 456.2 ps, a range of 25.5 ps (bound 50 ps); mean 444.5 ps
       free, 443.3 ps behind clock gates

``ring_clk`` is asynchronous to ``clk`` and runs at 125 MHz. Configuration
crosses from ``ring_clk`` to ``clk`` as held data with a request toggle, and
readback crosses back as a held result with an acknowledge toggle. Both
toggles and both reset states pass two-flop synchronizers. The constraints
bound every crossing path to 1,000 ps with ``set_max_delay
-ignore_clock_latency`` and remove its hold check. The lane needs no
phase relation between the two clocks.

Resets
------

Both reset pins are active low and may change at any time, because each
enters only a two-flop synchronizer in its own domain. The figures of this
section are the RTL's at commit ``992ce65``, from the block specification's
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
       the release; status bit 3 reads 1 once the ring has seen the transfer
       complete, a few ring cycles after ``s + 10``
     - the first ring frame is registered at the third ``ring_clk`` edge
       that sees the pin high; ``clk`` traffic continues throughout

While ``rst_n`` is low ``adc_valid`` is ignored and ``dec_valid`` stays
low. A reset of either domain abandons a configuration transfer or readback
in flight, which the master sees in the status register.

Scan
----

``scan_en`` is low in ``func`` and high while the chains shift. It
selects the scan input of every flop and opens every clock gate. The
``func`` constraints hold it low. The ``shift`` constraints leave it free,
because the timer passes no clock edge through a clock gate whose SE pin
is held at 1, so every register is timed on both its inputs at 100 MHz,
and ``scan_en`` itself is timed to every SE pin, which covers the
transitions between shift and capture. The scan flop has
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
     - 1,835 a tile, 917 and 918 a chain
   * - top, two chains
     - ``scan_in[17:16]``, ``scan_out[17:16]``
     - ``clk``
     - 1,084 a chain
   * - top, ring chain
     - ``scan_in[18]``, ``scan_out[18]``
     - ``ring_clk``
     - 385

The top's chains are stitched again after the clock tree, cluster by
cluster in the order of the fast corner's clock arrival (specification,
Clock plan). The scan shift simulation of ``own_checks_10`` traced
and flushed all 19 chains of the final top of ``lane_route_18`` with its
eight tiles, 17,233 flops (1,835 in each tile, 2,553 at the top), every
flop on a chain. It flushed the two chains of the final tile of
``tile_route_5`` on their own as well.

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
     - 0.30% on ``VDD`` and 0.27% on ``VSS``
     - ``tile_route_5``
   * - ``ffe_lane``
     - 2.3%
     - 1.28% on ``VSS`` and 1.02% on ``VDD``, with 2 mW a memory
       (estimate)
     - ``lane_route_18``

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
testbench on the final netlists of ``tile_route_5`` and ``lane_route_18``,
with sign-off's parasitics of each level (``own_checks_10``). One
zero-delay simulation of the netlists gives the activity (SAIF, every one
of 740,505 pins annotated). The slow corner reads the same activity with
the kit's SS Liberty and the SS parasitics (``scripts/power_ratios.sh
--liberty-corner SS --saif-from``, run ``power_slow_2``). The memories'
power comes from their typical-only model and is an estimate at both
corners.

.. list-table::
   :header-rows: 1

   * - Case, window
     - Typical corner: standard cells (clock tree, clock gates, flops, logic)
     - Share of full load, typical
     - Slow corner: standard cells (clock tree, clock gates, flops, logic; leakage)
     - Share of full load, slow
   * - workload (full load), 38,399 ns
     - 85.981 mW (14.811, 1.053, 21.186, 48.953), memories 4.654 mW
     - 100%
     - 69.881 mW (12.050, 0.832, 17.409, 39.632; leakage 1.381), memories 4.654 mW
     - 100%
   * - idle (ADC valid low, state kept), 3,184 ns
     - 4.999 mW (3.993, 0.302, 0.479, 0.216), memories 0
     - 5.8% (limit 15%)
     - 5.703 mW (3.336, 0.255, 0.718, 1.394; leakage 1.882)
     - 8.2%
   * - partial (taps 7 to 10 disabled, adaptation frozen), 4,538 ns
     - 59.951 mW (11.456, 0.846, 14.609, 33.049), memories 0
     - 69.73% (limit 70%)
     - 49.265 mW (9.352, 0.673, 12.105, 27.175; leakage 1.615)
     - 70.50%, over the limit

The project judges the ratios at the typical corner, the corner of
sign-off's power check. There the partial case is 0.27 points under its
limit (66.1% with the memories, an estimate). The ring tree's trunk and
delay lines, and the tiles' trees above their clock gates, are clocked in
every case, so they weigh on the partial case as on the workload. At the
slow corner the partial case is 0.50 points over its limit, and it is
listed as open. The tile's ECO stage gives every cell with 25 ps of setup
room a slower threshold flavour, which took the workload's leakage at SS
from 4.146 mW in release 1.1 to 1.381 mW.

Sign-off's own power check reads 104.5 mW for the top at the typical
corner (``lane_route_18``). It counts each tile at the 9.549 mW of the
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
  (``scripts/flat_timing.sh``) sees them. Setup and hold pass there in
  both modes at both corners on ``tile_route_5`` and ``lane_route_18``.
- The top's hand-off models are written against the tile's hand-off
  models, not the tile's netlist.
- The three SPEF files of a level come from the kit's one set of extraction
  rules.

Open items
----------

Three items of the project's own checks are listed as pending in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - the top's ``clk`` register range, flat
     - 61.0 ps at SS and 57.8 ps at FF against the clock plan's bound of
       50 ps (25.5 ps at the tree stage on placement estimates); setup and
       hold pass flat in both modes at both corners
     - ``own_checks_10``
   * - the top's utilization
     - 48.5% of its rows against the own check's window of 49 to 60%
     - ``own_checks_10``
   * - partial-load power, slow corner
     - 70.50% of the workload's standard-cell power (49.265 of
       69.881 mW) against 70%; 69.73% at the typical corner
     - ``power_slow_2``
   * - surviving mutants
     - both levels meet the bars; the survivors are listed in the README
       and ``runs/release_3.rst``
     - ``release_3``
   * - thinnest margins
     - the top's hold +5.8 ps at FF in both modes (the feeder's scan link
       from ``u_feeder.sample_sign[3]``), the tile's hold +6.3 ps at FF,
       the top's setup +12.4 ps at SS into the capture unit's result gate
     - ``lane_route_18``, ``tile_route_5``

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

On the views of ``tile_route_5`` and ``lane_route_18`` (``handoff_9``)
every check passes, as it did on the earlier views of ``handoff_4`` to
``handoff_8``:

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Liberty
     - Flat
     - Difference
   * - setup, ``adc_data[0]``
     - slow, typical, fast
     - -163.26, -139.87, -121.59 ps
     - -163.26, -139.87, -121.59 ps
     - 0, 0, 0 ps
   * - clock to output, ``dec_data[0]``
     - slow, typical, fast
     - 570.27, 401.84, 304.43 ps
     - 570.64, 402.20, 304.81 ps
     - -0.37, -0.36, -0.38 ps

The views of ``handoff_3``, written before the constraint arcs carried the
derates and with the constraints' loads in the arrivals, fail this check at
the slow corner by 29.1 ps on the setup arc and by 28.3 ps on the
clock-to-output arc.

Each check was seen to fail on a damaged copy of the views: two ADC pins
swapped in the top's LEF (order and DEF check), ``dec_data[5]`` removed from
the top's typical model (port check), and the setup arc of ``adc_data[0]``
moved by 40 ps in the slow model (arc check, ``handoff_3``) and by 6 ps
(``handoff_4``). These cases were not repeated on the views of
``handoff_6`` to ``handoff_9``.
