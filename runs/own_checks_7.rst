Own checks on the rebuilt tile and lane_route_11
================================================

The project's own checks, run one by one beside and after the sign-off
runs (the scripts of ``scripts/own_checks.sh``, singly), on the final
databases of the tile rebuilt at ``8c129ff`` (equal to ``tile_route_4``)
and of ``lane_route_11``, with sign-off's netlists and parasitics::

   four_state        FOUR STATE PASS
   rtl_checks        RTL CHECKS PASS
   scan_shift_tile   SCAN SHIFT PASS
   scan_shift_lane   SCAN SHIFT PASS (19 chains), 17,233 flops, all on a chain
   cells             measure_cells: 5 passed, 0 failed (each level); 211,946 cells (8 x 24,431 + 16,498);
                     SLVT 23.6% (top 7.7%); 97.9% of flops behind clock gates (top 95.5%); top utilization 54.5%
   latency           PASS latency: 8 cycles, limit 11
   flat_timing       3 passed, 1 failed: func/SS setup -19.5 ps (7 endpoints, TNS -56.9 ps)
   power_ratios      POWER RATIOS FAIL at Liberty TT, flow SPEF and sign-off's TT SPEF: partial 70.1% (70.09%)

Flat timing (``build/flat_timing``)::

   flat func/SS: setup WNS -19.5 ps, TNS -56.9 ps, 7 failing endpoints; hold WNS 16.6 ps
   flat func/SS: top to tile setup worst slack 157.4 ps (1,000 endpoints searched), hold 83.0 ps
   flat func/SS: clock arrival clk tiles less top -3.1 ps
   flat func/FF: setup WNS 281.6 ps, hold WNS 1.1 ps; tiles less top 5.9 ps at FF (shift mode)
   flat shift/SS: setup WNS 59.6 ps, hold WNS 16.6 ps
   flat shift/FF: setup WNS 275.0 ps, hold WNS 1.1 ps

The worst path runs from the top's ``u_crossing.cfg_data[0]`` through
``place2459`` (BUFx3), ``_08835_`` (INVx3, 178.5 ps, 170.8 ps of slew into
21.3 fF) and ``place2307`` (BUFx6f) into ``u_tile_7``, where it passes the
tile's own input hold buffer ``hold2183`` (172.6 ps) and ends at the clock
gate of window slot 10 (``g_slot[10].u_gate.u_icg/ENA``), 1,248.5 ps
against 1,228.9. The top's sign-off, which times the tile through its
views, met setup there: the views for the top's flow carry nominal
constraint arcs, without the 5% derates (an open item already), and the
path's margin is smaller than that difference. The next fix is at its
cause: the flow's tile views with the derated constraint arcs that the
hand-off views already have, and the weak inverter on the top's side.

Power, from one simulation of the three windows on the final netlists
(``--source flow``, build 776 s, traces 68 s), then with sign-off's
parasitics through ``--saif-from``::

   power workload   92.765 mW standard cells (clock tree 17.569, clock gates 0.966, flops 21.364, logic 52.834), SRAMs 4.654 mW, Liberty TT, SPEF flow
   power idle        6.426 mW standard cells (clock tree 4.746), Liberty TT
   power partial    65.019 mW standard cells (clock tree 13.739, clock gates 0.758, flops 14.746, logic 35.762), Liberty TT
   ratio idle     6.9% at Liberty TT, limit 15%: PASS (6.6% with the SRAMs)
   ratio partial  70.1% (70.09%) at Liberty TT, limit 70%: FAIL (66.7% with the SRAMs)

With sign-off's TT parasitics of both levels (``--source signoff
--saif-from build/power_ratios_flow11``, 220 s) every figure above came
out the same to the microwatt: ``POWER RATIOS FAIL at Liberty TT, SPEF
TT``.

The partial case rose from 69.98% (``own_checks_6``, ``lane_route_9``) to
70.09%: the workload is unchanged to the microwatt's tenth, and the
partial case's logic and clock tree are 0.018 and 0.007 mW higher on the
rebuilt top's netlist. The SRAM figures are estimates on their
typical-only model. The slow-corner ratio was not run again
(``own_checks_6``: 72.1%).
