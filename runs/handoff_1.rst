Hand-off views of tile_route_3 and lane_route_2
===============================================

``make -j 3 handoff`` wrote the views of both levels from the final
databases of ``tile_route_3`` and ``lane_route_2`` in 2 minutes 42 seconds,
23 files listed in ``build/handoff/MANIFEST``. ``make handoff-check`` read
them back in 2 minutes 11 seconds and failed on the timing arcs only.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF pins against the pin order file and the routed DEF
     - pass: top 291 south and 108 west pins in order and place, supply
       pins on M8 and M9, obstructions on M1 to M7; tile 113 south and 56
       north pins equal to its DEF
   * - Liberty ports against the netlists
     - pass: all six models, 399 ports for the top and 169 for the tile
   * - Liberty arcs against flat timing (tolerance 5 ps)
     - fail at every corner

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Liberty
     - Flat
     - Difference
   * - setup ``adc_data[0]``
     - SS / TT / FF
     - -314.86 / -248.02 / -207.69 ps
     - -285.33 / -226.42 / -190.46 ps
     - -29.5 / -21.6 / -17.2 ps
   * - clock to output ``dec_data[0]``
     - SS / TT / FF
     - 697.36 / 509.28 / 402.37 ps
     - 704.05 / 516.33 / 409.38 ps
     - -6.7 / -7.1 / -7.0 ps

With the derates removed, flat setup at SS is exactly -314.86 ps, so the
timing model leaves the 5% OCV derate out of its setup arcs and keeps most
of it in clock-to-output. The tolerance was not widened.

Each check was seen to fail on a damaged copy: two ADC pins swapped in the
LEF (``pin order differs ... at place 3``, ``FAIL pins``), ``dec_data[5]``
removed from a Liberty model (``only in the netlist ['dec_data[5]']``,
``FAIL ports``), and a setup arc moved by 40 ps (``FAIL arc setup
adc_data[0] slow``). A missing file and a session without a figure fail by
construction, and were not run on a damaged copy. The tile's arcs and hold
arcs were not compared with flat timing.
