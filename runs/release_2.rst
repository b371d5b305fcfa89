Release runs of both levels on full_build_2
===========================================

Run ``release_2``: at ``ab47397``, with uncommitted documents only, once
both levels had ended ``SIGNOFF PASS`` with ``--record`` on the databases
of ``full_build_2`` and the own checks had passed (``own_checks_9``), the
signoff command was run with the release bars on both levels, each into
its own folder so that the recorded runs stay as they are::

   signoff run signoff/ffe_tile.toml --release --out .../rel_tile -j 4
   signoff run signoff/ffe_lane.toml --release --out .../rel_lane -j 5

Verdicts::

   SIGNOFF PASS ffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffe_lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the release bars the figures are compared with ``runs/signoff.csv``
(``record`` passes on both), and an open item would fail. Main figures:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ffe_tile``
     - ``ffe_lane``
   * - setup at SS
     - +22.7 ps
     - +10.4 ps
   * - hold (worst corner)
     - +6.2 ps (FF)
     - +11.9 ps (TT), +14.7 ps at FF
   * - mutants, all and control
     - 86.7% (26 of 30), 70% (14 of 20)
     - 86.7% (26 of 30), 80% (16 of 20)
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - static IR drop
     - 0.30% (limit 0.7)
     - 1.28% (limit 2.3)
   * - ``clk`` port skew at SS, TT, FF (at most 50 ps)
     - 41.6, 32.3, 27.3 ps
     - 40.2, 32.8, 28.2 ps; ``ring_clk`` 40.7 ps at SS
   * - clock slew at TT (at most 60 ps)
     - 36.2 ps
     - 39.1 ps
   * - signal slew at SS (at most 0.32 ns)
     - 0 pins over, worst 0.241 ns
     - 0 pins over, worst 0.283 ns
   * - power, sign-off's estimate at TT
     - 9.99 mW
     - 108.3 mW (each tile at its own run's figure)
   * - outline
     - 5,445.9 um2 (limit 5,700)
     - 55,684.5 um2 (limit 58,000)
   * - database ``6_final.odb``, sha256
     - ``588e829db8a543ae...``
     - ``3ab9b38d8e566613...``

The surviving mutants are the same, by number and verdict, as in
``release_1``, on both levels (the tile's counted by the lane bench alone,
as the release bars do; its control figure sits on the bar, 14 of 20). The
antenna check is not applicable at either level, because the kit has no
antenna rules, so no antenna check was run on this design. The memory's
timing view is typical only, so every path that touches a memory, and the
top's power and IR drop, are estimates.
