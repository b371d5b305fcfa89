Tile of the RTL revision to global route
========================================

The revised tile RTL (reset pipeline, freeze bit, isolation cells, held
window slots) was taken through synthesis, floorplan, placement, the clock
tree (with the clock gates moved to their loads) and global route on 10
threads, to judge it before a routed run. Detailed routing was not started.

The first pass, on the RTL before the slot gates' enable was restructured,
missed setup after global route on the window slot gates::

   [INFO RSZ-0094] Found 17 endpoints with setup violations.
   72+ | ... |  -46.580 | -46.6 | -375.0 | 13 | g_slot\[10\].u_gate.u_icg/ENA

The path starts at ``win_valid`` at its 650 ps input budget and passes an
OA21, an OR2 and an AO21 (100 ps) to the slot gate's enable, whose setup is
75 ps on a gate clocked about 120 ps ahead of the registers. Synthesis had
folded the slot's reader term into ``win_valid``'s path. The reader term
now sits on a kept wire, so ``win_valid`` meets it only in the last gate
ahead of the clock gate. The second pass met timing::

   tile: cell area 3102.1 um2, core 657 sites x 558 rows, die 36.018 x 151.20 um
   final |  0 |  46 | 0 | 0 | 0 | +0.0% | 15.073 | 0.0 | 0.0 | 0 | g_slot\[13\].u_gate.u_icg/ENA   (after the tree)
   final |  0 | 826 | 0 | +1.9% | 12.017 | 0.000 | u_integrators.taps[91]$_DFF_P_/SI   (hold, after the tree)
   Total           689498        199097           28.88%             0 /  0 /  0
   final |  0 |   1 | 0 | 0 | 0 | +0.0% | 16.044 | 0.0 | 0.0 | 0 | g_slot\[2\].u_gate.u_icg/ENA   (global route)
   final |  0 |  20 | 0 | +0.0% | 12.003 | 0.000 | u_integrators.taps[261]$_DFF_P_/SI   (hold, global route)

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_route_3 (frozen RTL)
     - first pass
     - second pass
   * - synthesized cell area
     - 3,012.7 um2
     - 3,121.2 um2 (flow's count)
     - 3,102.1 um2 (flow's count)
   * - die
     - 36.234 x 151.2 um, 5,478.6 um2
     - 36.126 x 151.74 um, 5,481.8 um2
     - 36.018 x 151.2 um, 5,445.9 um2
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup after repair at global route (SS)
     - see tile_route_3.rst
     - -46.6 ps, 13 endpoints
     - +16.0 ps
   * - hold after repair at global route (FF)
     - see tile_route_3.rst
     - +12.0 ps
     - +12.0 ps
   * - hold buffers (tree and global route)
     - 1,005 at the tree
     - 895 and 44
     - 826 and 20

The die stays under the outline goal of 5,700 um2. The figures are the
repair's own, on global-route estimates. Clock slew, routing, extraction
and sign-off were not run on this RTL.

The placed cells of the second pass at global route are in
``doc/pictures/ffe_tile_grt_4.png``.
