Tile rebuilt from synthesis, and its release run
================================================

Run ``tile_release_2``: on a machine with an empty ``build/``, ``make
tile-views NUM_CORES=10`` at ``8c129ff`` (the thread count of
``tile_route_4``) rebuilt the tile from synthesis to its views in 54
minutes, then ``signoff run signoff/ffe_tile.toml -j 6 --record`` and
``signoff run signoff/ffe_tile.toml -j 6 --release`` ran one after the
other (17 and 17 minutes; the signoff command takes the two flags in
separate runs only).

Rebuild
-------

The routed database came out byte for byte that of ``tile_route_4``
(sha256 ``1611ab74...``); the GDS and SPEF differ from the earlier ones in
their dates alone (GDS ``3e503813...``). The recording run wrote the same
21 figures as before, so ``runs/signoff.csv`` is unchanged: setup +21.962
ps, hold +6.166 ps, 23,571 synthesized cells, cell area 3,231.5 um2, outline
5,445.9 um2, 10.294 mW.

Release bars
------------

::

   PASS  mutants      2 of 2 items passed
         all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
   PASS  record       23 of 23 items passed
   SIGNOFF PASS ffe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The survivors are those of ``tile_release_1`` and ``runs/mutants_1.rst``
(a product clock gate's test enable, the freeze write's valid term, a
window slot's reset and enable terms, a level's reset value, the slicer's
reset, two reset values of a product register's ``live`` bit and a
product's zero-operand term). The run's ``report.json`` gives ``"release":
true`` and ``"verdict": "PASS"``.
