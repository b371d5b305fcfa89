The top rebuilt with the mended ring slice and the shift-mode constraints
=========================================================================

Run ``lane_route_18``: ``make lane-final NUM_CORES=8`` from synthesis in
the work folder, against the tile of ``tile_route_5``. It carries the ring
slice's mend for a readback select dropped during a compute reset, the
shift mode with ``scan_en`` free, and release 1.2's clock plan. Its first
ECO round failed sign-off's electrical check, and the round was mended and
run again (``404e23a``). The database of the second round is the top of
this build.

Tree stage
----------

The first tree stage stopped in the ring tree::

   Error: cts.tcl, 90 ring tree: clkload3 (CKINVDCx5p33_ASAP7_75t_L) on the clock tree

The tree builder had hung a dummy load on a net of the free registers'
tree, which the ring tree takes down and builds again. The take-down now
removes a dummy load without an output net with the builder's buffers
(``e4d4690``). The tree stage then gave::

   ring tree: 346 delay buffers in 35 delay lines
   ring tree: 2168 registers from 430.7 to 456.2 ps at SS, a range of 25.5 ps
   [INFO RSZ-0032] Inserted 1417 hold buffers.

The route stage ended clean in six passes (4038, 410, 178, 2, 1, 0; 20
minutes, 8.7 GB).

First ECO round
---------------

The round started for 96 hold endpoints at FF (-6.0 ps, the feeder's
sample registers against the ADC inputs' budget) and stopped at once on a
fault of its own, a proc that called itself (``a5fb077``). Run again, it
changed 704 cells, routed the die afresh to 0 violations (3975, 395, 209,
1, 0) and read setup +21.0 ps at SS and hold +12.7 ps at FF, with 12 pins
over the slew limit::

   eco after: 0 setup and 0 hold endpoints fail, 12 slew and 0 capacitance pins over

Sign-off's electrical check failed on two items::

   fail slew/func/FF: 12 pins over; worst _13871_/A 0.3245 ns (at most 0.32), _13869_/A 0.3243 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The 12 pins are loads of ``net2506``, 118 loads behind one
``BUFx10_ASAP7_75t_L`` in the engine. The round had run for hold alone, so
its slew repair, with its 30% margin, did not run, and the fresh route gave
the net longer wires. A flavour swap of the driver to SLVT alone left 6 of
the 12 over (321.9 ps), tried on the final database. ``scan_en`` met three
scan flops and a buffer straight from its port, because ``buffer_ports``
skips an input under case analysis, and the earlier constraints held
``scan_en`` in both modes, so that sign-off never checked its port.

Second ECO round
----------------

The round now inserts a ``BUFx4_ASAP7_75t_R`` at a port that the level
names when its net meets anything but a buffer (``scan_en`` at the top),
and the top's round runs its slew repair whenever it runs, since it routes
every net afresh. A slew mend, which swaps the driver of a net over its
limit to a faster flavour without a wire change, follows as a last step::

   eco: ports that meet logic with no buffer between: scan_en
   eco: BUFx4_ASAP7_75t_R inserted after port scan_en
   [INFO RSZ-0038] Inserted 64 buffers in 123 nets.
   [INFO RSZ-0032] Inserted 368 hold buffers.
   eco: 1101 cells changed, 1603 nets lose their wires, 2036 nets touched
   fresh route, violations after each pass: 4080, 437, 217, 7, 0
   eco after slow: setup 12.4 ps, hold 13.1 ps
   eco after fast: setup 294.5 ps, hold 5.8 ps
   eco after: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco mend: 0 pins over their slew limit

No clean-up route was needed in either round.

Sign-off
--------

The first sign-off run of the second round's database failed one more
check, crossings, in the shift mode: with ``scan_en`` free, the reset pins
reach their synchronizers' first stages on the functional input there as
well, and the configuration listed those crossings for the functional mode
alone. Each has a shift-mode entry now (``28f55a1``), and the crossing
check passes, 14 of 14 items.
