Rebuild of lane_route_14 from synthesis
=======================================

Run ``lane_route_15``: ``make lane-final NUM_CORES=8`` in a fresh checkout
of ``4086a4c`` (the flow of ``3b36a7e``) whose build folder held only the
tile (``tile_route_4`` and its views, as written at ``3b36a7e``), so that
the top ran every stage from synthesis to GDS without a stop, beside the
release runs and CI (about 57 minutes).

The ECO round printed the lines of ``lane_route_14`` to the picosecond::

   eco before slow: setup -43.9 ps, hold 19.3 ps
   eco after slow: setup 10.3 ps, hold 33.2 ps
   eco after fast: setup 281.8 ps, hold 8.9 ps
   eco mend: 0 hold endpoints under 3.0 ps

.. list-table::
   :header-rows: 1

   * - File
     - ``lane_route_15`` against ``lane_route_14``
   * - ``route/5_route.odb``, ``eco/6_1_fill.odb``, ``final/6_final.odb``
     - identical (sha256)
   * - ``final/6_final.v``
     - identical (sha256)
   * - ``final/6_final.gds``
     - the same size; 1,284 bytes differ, all in the libraries' and
       structures' date fields; KLayout's layout comparison finds the
       geometry of all 214 cells identical

The interrupted make of ``lane_route_14`` therefore gave the same top as
an uninterrupted one. Sign-off was not run again on this database, since
it equals the signed-off one. The tile's database was rebuilt from
synthesis at ``8c129ff`` with the same result (``tile_release_2``); a
single ``make signoff`` from an empty build folder, both levels in one
command, was not run at this commit.
