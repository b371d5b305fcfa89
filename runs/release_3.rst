Sign-off with the release bars on the rebuilt macro
===================================================

Run ``release_3``: ``signoff run --release`` on the databases of
``tile_route_5`` and ``lane_route_18``, in the work folder at ``b264f7e``
(the tile) and ``be2b472`` (the top), each after a ``--record`` run of its
own had written the level's figures to ``runs/signoff.csv``, with
uncommitted documents only::

   signoff run signoff/ffe_tile.toml -j 4 --release --out build/signoff_release/ffe_tile
   signoff run signoff/ffe_lane.toml -j 6 --release --out build/signoff_release/ffe_lane

Both ended ``SIGNOFF PASS``::

   SIGNOFF PASS ffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs before them (``build/signoff``) passed every check of the
tile, and every check of the top but crossings, which found the reset
pins' crossings in the shift mode, unlisted at the time. The shift-mode
entries were added (``28f55a1``) before the top's release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ffe_tile``
     - ``ffe_lane``
   * - setup at SS, hold at FF
     - +22.0 ps, +6.3 ps
     - +12.4 ps, +5.8 ps
   * - shift mode, ``scan_en``
     - 1,926 SE pins, setup +3.985 ns at SS, hold +19.2 ps at FF
     - 2,648 endpoints, setup +1.985 ns at SS, hold +17.7 ps at FF
   * - ``clk`` port skew at SS, TT, FF (limit 50 ps)
     - 42.1, 32.8, 27.7 ps
     - 24.8, 30.6, 35.4 ps
   * - clock slew at TT (limit 60 ps)
     - 34.8 ps
     - 47.2 ps
   * - static IR drop (limits 0.7% and 2.3%)
     - 0.30% ``VDD``, 0.27% ``VSS``
     - 1.02% ``VDD``, 1.28% ``VSS`` (estimate)
   * - power (sign-off's own activity)
     - 9.549 mW
     - 104.475 mW (estimate)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 86.7% (26 of 30), 70% (14 of 20)
     - 86.7% (26 of 30), 75% (15 of 20)

Surviving mutants
-----------------

The top keeps 4 of 30, as in ``release_2`` (a window slot's ``needed``
term, a tile's step reset, the readback acknowledge synchronizer's reset
and a window slot's reset term), and 5 of 20 in control, all terms of
product registers (4 in ``release_2``).

The tile keeps 4 of 30 and 6 of 20: a product clock gate's test enable,
the freeze write's valid term, a window slot's reset term, a level reset
value, two reset values of a product register's ``live`` bit, a window
slot's valid term, a window slot gate's reset term, the slicer reset and
a product's zero-operand term. In ``release_2`` the tile counted 28 of 30
and 15 of 20, because the tile bench ``tb/ffe_tile_tb.sv``, which drives
the tile on its own ports, caught the freeze write's valid term, the level
reset value and the slicer reset. Its runs passed in this run's bench
check, but the mutant check counted none of its catches: the figures equal
those of the lane bench alone in ``release_2``. Why the tile bench's
catches are not counted has not been found; both figures meet their bars,
and the survivors are listed here and in the README.
