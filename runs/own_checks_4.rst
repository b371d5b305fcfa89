Own checks on tile_route_4 and lane_route_6
===========================================

The project's own checks, run one by one beside the top's sign-off (the
order of ``scripts/own_checks.sh``, each on the final databases of
``tile_route_4`` and ``lane_route_6``, the constraints of ``1bec32e``)::

   scan_shift_tile   SCAN SHIFT PASS (2 chains), 1,835 flops
   scan_shift_lane   SCAN SHIFT PASS (19 chains), 17,233 flops, all on a chain
   four_state        FOUR STATE PASS (3 cases)
   rtl_checks        RTL CHECKS PASS, 12 runs; readback check: 268 readback results loaded, none one edge after its select
   cells_tile        (with cells_lane) measure_cells: 5 passed, 0 failed
   cells_lane        212,139 cells (8 x 24,431 + 16,691); SLVT 23.6% (top 7.8%); 97.9% of flops behind clock gates (top 95.5%); top utilization 54.9%
   flat_timing       1 passed, 3 failed: func/SS setup -9.9 ps, func/FF and shift/FF hold -23.7 ps; shift/SS passes
   power_ratios      POWER RATIOS PASS at Liberty TT (SPEF of the flow, and again with sign-off's TT SPEF from the same activity)
   latency           PASS latency: 8 cycles, limit 11

``rtl_checks`` ran at ``d1adeed`` (in a scratch work folder); the RTL and
the bound checks are unchanged since. ``flat_timing`` read the top's final
netlist and sign-off's SS and FF parasitics of ``lane_route_6``. Flat timing
in detail (``build/flat_timing``)::

   flat func/SS: top to tile setup worst slack -3.3 ps, scan_in[12] to u_tile_6/u_integrators.rb_data[2]/SI
   flat func/SS: top to tile hold worst slack 59.2 ps
   flat func/SS: tile to top setup worst slack 156.6 ps, hold 74.5 ps
   flat func/SS: clock arrival clk tiles less top 12.5 ps
   flat func/FF: top to tile hold worst slack 4.3 ps, u_reset.tile_rst_n[6] to u_tile_6/reset_boundary
   flat func/FF: clock arrival clk tiles less top 5.4 ps
   FAIL flat_timing/func/SS: setup slack -9.9 ps
   FAIL flat_timing/func/FF: hold slack -23.7 ps

The misses are the top's own (the capture result gate's enable, the
memories' inputs), as in its sign-off. The scan path from ``scan_in[12]``
is excluded from func-mode setup at the tile pin by the top's constraints;
the script times it to the flop inside the tile.

Power, from one simulation of the three windows on the final netlists
(Verilator, no delays, so the activity serves both corners; the slow corner
through ``--saif-from`` with the kit's SS Liberty and sign-off's SS
parasitics)::

   power workload   92.387 mW standard cells (clock tree 17.368, clock gates 0.966, flops 21.383, logic 52.753), SRAMs 4.654 mW, 38399.0 ns, Liberty TT
   power idle        6.217 mW standard cells (clock tree 4.534, clock gates 0.293, flops 0.490, logic 0.896), 3184.0 ns, Liberty TT
   power partial    64.630 mW standard cells (clock tree 13.537, clock gates 0.758, flops 14.757, logic 35.624), 4538.0 ns, Liberty TT
   ratio idle     6.7% at Liberty TT, limit 15%: PASS (6.4% with the SRAMs)
   ratio partial  70.0% (69.96%) at Liberty TT, limit 70%: PASS (66.6% with the SRAMs)
   power workload   80.158 mW standard cells (clock tree 14.206, clock gates 0.764, flops 17.828, logic 47.423; leakage 4.178), Liberty SS
   power idle       10.418 mW standard cells (leakage 6.131), Liberty SS
   power partial    57.730 mW standard cells (leakage 5.080), Liberty SS
   ratio idle     13.0% at Liberty SS, limit 15%: PASS (12.3% with the SRAMs)
   ratio partial  72.0% at Liberty SS, limit 70%: FAIL (68.1% with the SRAMs)

The ratios are judged at the typical corner, the corner of sign-off's own
power check; at the slow corner leakage, about 7 times the typical, lifts
the partial case to 72.0%. The memories' 2 mW each come from their
typical-only model and are estimates at either corner.
