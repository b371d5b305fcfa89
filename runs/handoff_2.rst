Hand-off views of tile_route_4 and lane_route_4
===============================================

``make -j 3 handoff`` at ``937d07d`` with the final stage's net renaming
(committed in ``75bbf40``) wrote the views of both levels from the final
databases of ``tile_route_4`` and ``lane_route_4``; the manifest was written
again once both runs were in ``runs/runs.csv``, and names them. ``make
handoff-check`` read the views back::

   PASS pins build/handoff/ffe_lane/ffe_lane.lef
   PASS pins build/handoff/ffe_tile/ffe_tile.lef
   PASS ports build/handoff/ffe_lane/ffe_lane_slow.lib
   PASS ports build/handoff/ffe_lane/ffe_lane_typical.lib
   PASS ports build/handoff/ffe_lane/ffe_lane_fast.lib
   PASS ports build/handoff/ffe_tile/ffe_tile_slow.lib
   PASS ports build/handoff/ffe_tile/ffe_tile_typical.lib
   PASS ports build/handoff/ffe_tile/ffe_tile_fast.lib
   insertion flat slow clk 483.2
   insertion flat slow ring_clk 197.6
   FAIL arc setup adc_data[0] slow: Liberty -263.31 ps, flat -234.65 ps, difference -28.66 ps (at most 5)
   PASS arc clock_to_output dec_data[0] slow: Liberty 597.31 ps, flat 598.81 ps, difference -1.5 ps (at most 5)
   insertion flat typical clk 365.8
   insertion flat typical ring_clk 146.4
   FAIL arc setup adc_data[0] typical: Liberty -220.15 ps, flat -199.05 ps, difference -21.1 ps (at most 5)
   PASS arc clock_to_output dec_data[0] typical: Liberty 431.71 ps, flat 434.79 ps, difference -3.08 ps (at most 5)
   insertion flat fast clk 298.9
   insertion flat fast ring_clk 117.2
   FAIL arc setup adc_data[0] fast: Liberty -190.63 ps, flat -173.62 ps, difference -17.01 ps (at most 5)
   PASS arc clock_to_output dec_data[0] fast: Liberty 338.28 ps, flat 342.82 ps, difference -4.54 ps (at most 5)
   check_handoff: FAIL, 3 checks failed

The pin order, the LEF pins against the routed DEF and the Liberty ports
against the netlists read back equal. The clock-to-output arcs now agree
with flat timing within 4.5 ps (6.7 to 7.1 ps short on the views of
``handoff_1``), since the tile's views carry the extracted wires. The setup
arcs from ``adc_data[0]`` stay 17.0 to 28.7 ps short of flat timing, which
applies the 5% OCV derates that the timing models leave out; the pending
row ``handoff_arcs`` holds them. The checks' failure on damaged views was
seen in ``handoff_1`` and was not repeated here.
