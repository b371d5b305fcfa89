Tree-stage trials of the delay lines on lane_route_14's placement
=================================================================

Run ``ring_tree_trials_2``: the top's tree stage (``do-cts``, 2 threads)
run again in a scratch copy of ``lane_route_14``'s build folder at
``8d9fa13``, with make variables on the command line, to size the fixes
that design review findings R28 and R29 propose. The flow was not changed.
The first trial repeats the stage as built and gave the same database
(sha1 ``3a2916ff1b5d6b945def``).

``TILE_CLOCK_LEAD=40`` puts the tiles' term of the target below the latest
branch without delay, so that the target is that branch (R29).
``RING_TREE_DELAY_CELL`` sets the delay line cell (R28). The lines of each
trial's log::

   base            ring tree: 320 delay buffers in 36 delay lines
                   cts: ring tree: free registers at 477.4 ps, gated registers at 467.2 ps (SS mean)
   lead40          ring tree: 278 delay buffers in 36 delay lines
                   cts: ring tree: free registers at 445.1 ps, gated registers at 439.3 ps (SS mean)
   lead40_bufx2r   ring tree: 267 delay buffers in 36 delay lines
                   cts: ring tree: free registers at 453.9 ps, gated registers at 439.2 ps (SS mean)
   lead40_bufx4r   ring tree: 213 delay buffers in 36 delay lines
                   cts: ring tree: free registers at 454.4 ps, gated registers at 444.0 ps (SS mean)
   bufx2r          ring tree: 305 delay buffers in 36 delay lines
                   cts: ring tree: free registers at 481.7 ps, gated registers at 466.5 ps (SS mean)

The power of each line set is estimated from the 0.865 mW that the 320
``BUFx4_ASAP7_75t_L`` cells draw in ``own_checks_8`` (2.70 uW a cell),
scaled by each cell's power in the chains of ``scripts/delay_cells.sh``.
The partial-load ratio follows with the saving taken off both cases.

.. list-table::
   :header-rows: 1

   * - Trial
     - Delay cell
     - Cells
     - Power, mW (estimate)
     - Partial-load ratio (estimate)
   * - base (``lane_route_14``)
     - ``BUFx4_ASAP7_75t_L``
     - 320
     - 0.865
     - 70.12%
   * - lead40
     - ``BUFx4_ASAP7_75t_L``
     - 278
     - 0.751
     - 70.09%
   * - lead40_bufx2r
     - ``BUFx2_ASAP7_75t_R``
     - 267
     - 0.390
     - 69.97%
   * - lead40_bufx4r
     - ``BUFx4_ASAP7_75t_R``
     - 213
     - 0.502
     - 70.01%
   * - bufx2r
     - ``BUFx2_ASAP7_75t_R``
     - 305
     - 0.446
     - 69.99%

The best trial leaves 0.03 points of margin, less than the 0.14 points by
which rebuilds of the top moved the ratio (69.98% to 70.12% between
``lane_route_9`` and ``lane_route_14``). Its branches also spread further
about the target (-23.8 to +29.5 ps against -12.9 to +17.4 ps), and the
lower target moves the top's registers about 30 ps earlier against the
tiles, which the paths from the tiles into the top would have to absorb.
The top alone therefore can't bring the partial case under its limit with
a margin that survives routing, and the flow keeps its settings. The
trials were not routed, and no power was simulated on them.
