Hand-off views of full_build_2
==============================

Run ``handoff_7``: ``make -j 3 handoff HANDOFF_TILE_RUN=full_build_2
HANDOFF_LANE_RUN=full_build_2`` (87 s) and ``make handoff-check``
(4.0 minutes, beside a build on 8 threads) at ``a53892f``, a clean
checkout of the project folder (the manifest names ``a53892f``), on the
databases of ``full_build_2`` (tile ``588e829db8a543ae``, top
``3ab9b38d8e566613``)::

   PASS pins build/handoff/ffe_lane/ffe_lane.lef
   PASS pins build/handoff/ffe_tile/ffe_tile.lef
   PASS ports build/handoff/ffe_lane/ffe_lane_slow.lib (and typical, fast)
   PASS ports build/handoff/ffe_tile/ffe_tile_slow.lib (and typical, fast)
   PASS arc setup adc_data[0] slow: Liberty -141.64 ps, flat -141.64 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] slow: Liberty 588.80 ps, flat 589.39 ps, difference -0.59 ps (at most 5)
   PASS arc setup adc_data[0] typical: Liberty -125.66 ps, flat -125.66 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] typical: Liberty 401.30 ps, flat 401.89 ps, difference -0.59 ps (at most 5)
   PASS arc setup adc_data[0] fast: Liberty -110.43 ps, flat -110.43 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] fast: Liberty 295.23 ps, flat 295.82 ps, difference -0.59 ps (at most 5)
   check_handoff: PASS

The manifest lists 23 files: the pin order, and for each level the GDS
(the top's 54.0 MB with the tiles merged in), the netlist, SPEF at the
slow, typical and fast corners, the SDC of the ``func`` and ``shift``
modes, the LEF abstract and Liberty views at the three corners. The views'
sessions checked every constraint arc against the model's own value before
writing it with the derates::

   handoff: 1080 constraint arcs of ffe_lane_slow with derates
   handoff: 552 constraint arcs of ffe_tile_slow with derates

An earlier run of the same targets from the same databases, with
uncommitted documents in the folder, gave the same GDS, LEF, netlists and
Liberty views by checksum; the SPEF and SDC files, which carry the time of
writing in their headers, differ from it by checksum and were not compared
line by line. The damaged-view cases of ``handoff_4`` were not
repeated.

Mean clock arrival at every register of top and tiles, flat on the
hand-off netlists and SPEF with no driver at the clock pin
(``scripts/check_handoff.sh``): ``clk`` 398.1 ps at SS, 302.7 ps at TT and
247.5 ps at FF (405.4, 308.6 and 252.6 ps in ``handoff_6`` on
``lane_route_14``); ``ring_clk`` 194.4, 143.6 and 114.7 ps.
