Hand-off views of tile_route_4 and lane_route_6
===============================================

``make -j 3 handoff HANDOFF_LANE_RUN=lane_route_6`` at ``651b214`` wrote the
views of the top from the final database of ``lane_route_6``; the tile's
views of ``tile_route_4`` were kept, since its final database, netlist and
GDS are the ones that its sign-off judged. ``make handoff-check`` read the
views back::

   PASS pins build/handoff/ffe_lane/ffe_lane.lef
   PASS pins build/handoff/ffe_tile/ffe_tile.lef
   PASS ports (both levels, slow, typical and fast)
   insertion flat slow clk 410.9
   insertion flat slow ring_clk 197.5
   FAIL arc setup adc_data[0] slow: Liberty -256.71 ps, flat -227.64 ps, difference -29.07 ps (at most 5)
   PASS arc clock_to_output dec_data[0] slow: Liberty 567.81 ps, flat 567.87 ps, difference -0.06 ps (at most 5)
   insertion flat typical clk 314.6
   insertion flat typical ring_clk 146.2
   FAIL arc setup adc_data[0] typical: Liberty -213.94 ps, flat -192.52 ps, difference -21.42 ps (at most 5)
   PASS arc clock_to_output dec_data[0] typical: Liberty 410.80 ps, flat 412.88 ps, difference -2.08 ps (at most 5)
   insertion flat fast clk 258.9
   insertion flat fast ring_clk 116.9
   FAIL arc setup adc_data[0] fast: Liberty -185.61 ps, flat -168.39 ps, difference -17.22 ps (at most 5)
   PASS arc clock_to_output dec_data[0] fast: Liberty 322.36 ps, flat 325.57 ps, difference -3.21 ps (at most 5)
   check_handoff: FAIL, 3 checks failed

Pins and ports read back equal; the clock-to-output arcs agree within 3.2
ps. The mean insertion delay of ``clk`` fell from 483.2 to 410.9 ps at SS
(``handoff_2``), since the tiles are no longer clocked behind two delay
buffers. The setup arcs from ``adc_data[0]`` stay 17.2 to 29.1 ps short of
flat timing, about a tenth of the clock's insertion delay at each corner:
the timing model takes one clock latency into a constraint arc, where flat
timing applies the early derate of 5% to the capture clock and the late one
to the data. The pending row ``handoff_arcs`` holds them.
