Tile placement, first run at TAPS 10
====================================

The first placement of ``ffe_tile`` at 1.0 ns (slow corner, placement
parasitics, scan flops swapped in, 5% derates, 30 ps uncertainty) ended with
22,900 cells at 58.7% utilization and a worst setup slack of -86.6 ps
(TNS -39.9 ns, 560 failing endpoints). Every one of the worst endpoints was
an integrator flop, reached from the update ports::

   Startpoint: upd_tap[2] (input port clocked by clk)
   Endpoint: u_integrators.taps[50]$_DFF_P_
        400.0  400.0 ^ input external delay
     ... tap decode, carry of the saturating adder, saturation select ...
                       1018.4   data arrival time
                        931.8   data required time
                        -86.6   slack (VIOLATED)

Cause: the update beat arrives from a top register over the north channel
with a budget of 40% of the period, and the tile then decodes the tap,
selects one of the tap's integrators, adds the step and saturates, all in
the same cycle (about 610 ps of logic after placement).

Fix: the tile registers the beat at its north edge and moves the
integrators one edge later, so the input ports end at flops and the adders
have a whole cycle. The integrators now move at ``n0 + 525 + 256p + g``
instead of ``n0 + 524 + 256p + g``; the specification, interface document
and model were changed with the RTL and every bench run passes. Before that
change the saturation compares had already been moved beside the adders
(limits derived from the step), which gained about 57 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - note
   * - first placement, TAPS 10
     - -86.6
     - -39.9
     - update ports to integrators
   * - saturation compares beside the adder, TAPS 10
     - 0.0
     - 0.0
     - met with SLVT swaps on the update path, 28.5% SLVT at synthesis
