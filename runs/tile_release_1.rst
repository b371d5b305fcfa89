Release run of the tile
=======================

Run ``tile_release_1``: ``signoff run signoff/ffe_tile.toml -j 6
--release`` at ``75e53b4`` on the routed tile of ``tile_route_4`` (GDS
sha256 ``30c7d61a...``, database ``1611ab74...``, the files that its
sign-off judged), 25 minutes beside the top's detailed route. With the
release bars the mutant check counts the lane bench alone, without the
tile's extra bench::

   PASS  mutants      2 of 2 items passed
         all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control: 70 % (at least 70), 14 of 20 caught
   PASS  drc, lvs, ir, slack (setup +22.0 ps, hold +6.2 ps), clocks, electrical, gatesim, coverage, record and the rest
   SIGNOFF PASS ffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The control mutants pass at the bar itself (14 of 20 against 70%); the
survivors are those of ``runs/mutants_1.rst``. The run's ``report.json``
gives ``"release": true`` and ``"verdict": "PASS"``. Its figures equal
those recorded in ``runs/signoff.csv``, so nothing was recorded.
