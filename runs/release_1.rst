Release runs of both levels
===========================

Run ``release_1``: at ``9609ece``, once ``lane_route_14`` had ended
``SIGNOFF PASS`` with ``--record``, the signoff command was run with the
release bars on both levels, each into its own folder so that the recorded
runs in ``build/signoff`` stay as they are::

   signoff run signoff/ffe_tile.toml -j 4 --release --out build/release/ffe_tile
   signoff run signoff/ffe_lane.toml -j 5 --release --out build/release/ffe_lane

Verdicts::

   SIGNOFF PASS ffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's database is that of ``tile_route_4`` (rebuilt from synthesis at
``8c129ff`` with the same database, ``tile_release_2``); the top's is that
of ``lane_route_14``. With the release bars the figures are compared with
``runs/signoff.csv`` (``record`` passes on both), and an open item would
fail. Main figures:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ffe_tile``
     - ``ffe_lane``
   * - setup at SS
     - +22.0 ps
     - +10.3 ps
   * - hold at FF
     - +6.2 ps
     - +8.9 ps
   * - mutants, all and control
     - 86.7% (26 of 30), 70% (14 of 20)
     - 86.7% (26 of 30), 80% (16 of 20)
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - static IR drop
     - 0.34% (limit 0.7)
     - 1.28% (limit 2.3)
   * - ``clk`` port skew at SS, TT, FF (at most 50 ps)
     - 40.8, 31.9, 26.9 ps
     - 43.2, 37.2, 33.4 ps; ``ring_clk`` 41.7 ps at SS
   * - clock slew at TT (at most 60 ps)
     - 35.9 ps
     - 39.9 ps
   * - signal slew at SS (at most 0.32 ns)
     - 0 pins over, worst 0.261 ns
     - 0 pins over, worst 0.282 ns
   * - outline
     - 5,445.9 um2 (limit 5,700)
     - 55,684.5 um2 (limit 58,000)
   * - database ``6_final.odb``, sha256
     - ``1611ab745b553eff...``
     - ``008ece7703e2f419...``

The antenna check is not applicable at either level, because the kit
has no antenna rules, so no antenna check was run on this design. The
tile's mutant figures count the lane bench alone, as the release bars
do. Its control figure sits on the bar (14 of 20). The memory's timing view
is typical only, so every path that touches a memory, and the top's power
and IR drop, are estimates.
