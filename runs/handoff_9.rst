Hand-off views of the rebuilt macro
===================================

Run ``handoff_9``: in the work folder, on the databases of ``tile_route_5``
and ``lane_route_18``, at ``be2b472`` with uncommitted documents only::

   make -j 3 handoff HANDOFF_TILE_RUN=tile_route_5 HANDOFF_LANE_RUN=lane_route_18
   make handoff-check

The first try stopped in the top's views at the typical and fast corners::

   Error: views.tcl, 34 2 constraint arcs differ from the search, first {scan_en ring_clk setup_rising rise: model 732.66418 ps, search 7732.664536137109 ps}

The views are now written with ``scan_en`` free, and its input delay
counts from ``clk``, so the view session timed it into the ``ring_clk``
chain across the two clocks' functional periods (1 and 8 ns), which put
7 ns of their edge relation into the search. In the shift mode both clocks
run together at 100 MHz, so the session gives ``scan_en`` an input delay on
``ring_clk`` as well and false-paths the ``clk`` to ``ring_clk`` relation
through it (``8bd87d5``). Then both targets ended with status 0::

   handoff: 556 constraint arcs of ffe_tile_slow with derates   (and typical, fast)
   handoff: 1088 constraint arcs of ffe_lane_slow with derates  (and typical, fast)
   insertion flat slow clk 410.1
   insertion flat slow ring_clk 194.7
   PASS arc setup adc_data[0] slow: Liberty -163.26 ps, flat -163.26 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] slow: Liberty 570.27 ps, flat 570.64 ps, difference -0.37 ps (at most 5)
   PASS arc setup adc_data[0] typical: Liberty -139.87 ps, flat -139.87 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] typical: Liberty 401.84 ps, flat 402.20 ps, difference -0.36 ps (at most 5)
   PASS arc setup adc_data[0] fast: Liberty -121.59 ps, flat -121.59 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] fast: Liberty 304.43 ps, flat 304.81 ps, difference -0.38 ps (at most 5)
   check_handoff: PASS

The manifest names the databases by sha256 (tile ``a9d366b7df604703``, top
``2fc0f74a7f45316f``) and lists the pin order and, for each level, the
GDS, netlist, SPEF at three corners, SDC of the ``func`` and ``shift``
modes, LEF abstract and Liberty views at three corners. The shift SDC
leaves ``scan_en`` free. The models hold 8 constraint arcs more at the top and
4 more at the tile than those of ``handoff_8``, the checks of ``scan_en``
that the earlier views left out.
