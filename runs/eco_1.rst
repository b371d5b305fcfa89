Repair round on the routed databases of lane_route_2 and tile_route_3
=====================================================================

Both levels now have an ECO stage after routing (``make tile-eco``,
``make lane-eco``). The tile's final stage reads it. The top's final stage
still reads the route stage, because the top's ECO did not converge (below). It reads ``5_route.odb`` with the
flow's two corners, extracts it and reads the SPEF into each corner by name,
and repairs slew and capacitance, then setup, then hold, each only where
sign-off would fail and then up to its margin (setup 10 ps, hold 10 ps at
the top and 12 ps in the tile, slew and capacitance 10%). Unchanged cells are
locked during legalization, the wires of every net whose pins changed or
moved are destroyed, and global and detailed routing follow. The stage
writes the finish step's input (``6_1_fill.odb`` and ``.sdc``), so the final
stage starts at its report and the tile's views follow from it. It runs at 4
threads whatever ``NUM_CORES`` is.

Tile
----

The tile's ECO found nothing to repair and copied its routed database
unchanged. The final stage made from it gave the same database, DEF and
netlist as ``tile_route_3``, byte for byte, and the same SPEF apart from its
date line. The GDS has the same size, with 1,128 bytes different, which were
not examined. The ECO took 1.5 minutes, the final stage 2.5.

::

   eco before slow: setup 0.7 ps, hold 29.2 ps
   eco before fast: setup 124.1 ps, hold 10.6 ps
   eco before: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance pins over
   eco: nothing fails, the routed database is kept as it is

A first version wrote the database after the extraction. Extraction orders
every wire again and drops the router's patches: the final DEF then held 176
``RECT`` patches against 42,947 from the route. The stage now copies the
database when nothing fails, and writes it before the closing extraction
when it repairs.

Top
---

The top's figures before repair equal those of sign-off on
``lane_route_2``. The repair ran as planned, but the detailed route did not
converge, and it was stopped 24 minutes into the stage.

::

   eco before slow: setup -63.3 ps, hold 6.3 ps
   eco before fast: setup 196.3 ps, hold -10.6 ps
   eco before: 6 setup and 40 hold endpoints fail, 71 slew and 0 capacitance pins over
   [INFO RSZ-0038] Inserted 43 buffers in 92 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 205 hold buffers.
   eco: 650 cells changed, 1361 nets lose their wires, 1609 nets touched
       Completing 50% with 165776 violations.
       elapsed time = 00:17:13, memory = 9863.83 (MB).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_route_2 (sign-off)
     - ECO, before repair
     - ECO, after repair (unrouted estimate)
   * - setup slack (SS)
     - -63.3 ps, 5 endpoints
     - -63.3 ps, 6 endpoints
     - -25.9 ps, 1 endpoint (from 3)
   * - hold slack (FF)
     - -10.6 ps, 50 endpoints
     - -10.6 ps, 40 endpoints
     - +10.0 ps
   * - data slew over the limit
     - 71 pins (SS)
     - 71 pins
     - repaired (127 pins inside the 10% margin)
   * - clock slew at TT
     - 182 ps
     - not timed (the flow loads SS and FF)
     - unchanged, the tree was not touched
   * - cells added or resized
     -
     -
     - 248 buffers, 40 resized, 645 moved (largest move 61.2 um)
   * - DRC after detailed route
     - 0
     -
     - not reached

After repair the setup figure comes from the resizer. After the slew
repair, which buffered the reset fan-out, it found 3 failing endpoints, the
worst being the reset pin's path into ``u_reset.u_compute_sync.stage1`` (a
1 ns max-delay path in the flow's SDC), and left that one at -25.9 ps. These
figures are estimates, because new nets had no parasitics until routed
(EST-0027, wire-load models).

In a session of its own, the router does not keep the database's wires. Its
track assignment handled about as many wires as the first route of
``lane_route_2`` (61,049 vertical, against 60,390), so it routed every net
again from the guides. Its first pass was slower (20% at 6.4 minutes on 4
threads, against 1.7 minutes on 8), and half-way through it had 28 times the
5,909 violations that ``lane_route_2`` had after its whole first pass.
Detailed routing of the top therefore costs at least a full route (60
minutes on 8 threads in ``lane_route_2``). The top's final stage, the
sign-off timing and electrical checks and the routing check were not run on
an ECO database.

Two ways remain open. The first is to destroy every signal wire and keep
the guides, which costs one full detailed route. The second is to run the
repair in the route stage's own session after ``detailed_route``, where the
router routes only new and changed nets. Each must be tried on the top.
