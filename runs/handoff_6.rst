Hand-off views of tile_route_4 and lane_route_14
================================================

Run ``handoff_6``: ``make -j 3 handoff HANDOFF_LANE_RUN=lane_route_14
HANDOFF_TILE_RUN=tile_route_4`` (about 5 minutes) and ``make
handoff-check`` (99 s) at ``4086a4c``, a clean checkout (the manifest names
``4086a4c``). The constraint arcs of both levels' Liberty views are timed
again with the derates by ``flow/common/view_arcs.tcl``, the code that the
hand-off views used since ``handoff_4`` and that the tile's views for the
top's flow now share::

   PASS pins build/handoff/ffe_lane/ffe_lane.lef
   PASS pins build/handoff/ffe_tile/ffe_tile.lef
   PASS ports build/handoff/ffe_lane/ffe_lane_slow.lib (and typical, fast)
   PASS ports build/handoff/ffe_tile/ffe_tile_slow.lib (and typical, fast)
   PASS arc setup adc_data[0] slow: Liberty -167.70 ps, flat -167.70 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] slow: Liberty 587.70 ps, flat 588.05 ps, difference -0.35 ps (at most 5)
   PASS arc setup adc_data[0] typical: Liberty -155.40 ps, flat -155.40 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] typical: Liberty 420.06 ps, flat 420.40 ps, difference -0.34 ps (at most 5)
   PASS arc setup adc_data[0] fast: Liberty -142.77 ps, flat -142.77 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] fast: Liberty 323.33 ps, flat 323.65 ps, difference -0.32 ps (at most 5)
   check_handoff: PASS

The manifest lists 23 files: the pin order, and for each level the GDS
(the top's 54.5 MB with the tiles merged in), the netlist, SPEF at the
slow, typical and fast corners, the SDC of the ``func`` and ``shift``
modes, the LEF abstract and Liberty views at the three corners. The
views' sessions checked every constraint arc against the model's own value
before writing it with the derates::

   handoff: 1080 constraint arcs of ffe_lane_slow with derates
   handoff: 552 constraint arcs of ffe_tile_slow with derates

The damaged-view cases of ``handoff_4`` were not repeated.

Mean clock arrival at every register of top and tiles, flat on the
hand-off netlists and SPEF with no driver at the clock pin
(``scripts/check_handoff.sh``): ``clk`` 405.4 ps at SS, 308.6 ps at TT and
252.6 ps at FF (424.0, 325.7 and 268.7 ps in ``handoff_5`` on
``lane_route_9``); ``ring_clk`` 193.2, 142.7 and 114.0 ps. Flat timing on
sign-off's parasitics with a ``BUFx2_ASAP7_75t_R`` at the pin
(``lane_route_14``) has the tiles' registers 12.4 ps ahead of the top's
mean at SS and 2.8 ps ahead at FF.
