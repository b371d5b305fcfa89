Own checks on the frozen RTL
============================

The project's own checks ran on the sign-off outputs of runs
``tile_route_3`` (``SIGNOFF OPEN``) and ``lane_route_2``, each by the
command that ``scripts/own_checks.sh`` gives it. They ran one by one, in
parallel with the top's sign-off run, rather than through the script.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, tile
     - pass: both chains, all 1,824 flops on a chain (Icarus)
   * - scan shift, top with eight tiles
     - pass: 19 chains, 17,132 of 17,132 flops on a chain (Verilator)
   * - four-state simulation
     - pass: no control output unknown after each of the three resets
   * - SLVT share
     - pass: 21.3% of 212,626 cells (tile 22.2%, top 8.5%)
   * - flops behind clock gates
     - pass: 98.5% of 17,132 (tile 98.9%, top 95.9%)
   * - utilization
     - tile 61.3% pass; top 32.8% fail (pending ``utilization_ffe_lane``)
   * - latency
     - pass: 8 cycles against 11
   * - flat timing
     - fail in all four sessions (pending ``flat_timing``)
   * - power ratios
     - idle 7.0% pass; partial load 91.3% fail (pending
       ``power_partial_ratio``)

Flat timing
-----------

Both final netlists were linked flat with each level's SPEF (the tile's
once per instance) and the top's SDC::

   flat func/SS: setup WNS -176.2 ps, TNS -154133.5 ps, 3334 failing endpoints
   flat func/SS: hold WNS -43.4 ps, TNS -1351.4 ps, 56 failing endpoints
   flat func/SS: top to tile setup worst slack -167.9 ps, u_reset.tile_rst_n[6]$_DFF_P_/QN to u_tile_0/g_sub[0].samples[42]$_SDFF_PN0_/D
   flat func/FF: setup WNS 90.5 ps; hold WNS -33.6 ps, 184 failing endpoints
   flat shift/SS: setup WNS 37.8 ps; hold WNS -18.5 ps, 19 failing endpoints
   flat shift/FF: setup WNS 248.1 ps; hold WNS -12.9 ps, 93 failing endpoints

   flat func/SS: clock arrival clk top              2155 pins, min   430.1 max   597.2 mean   495.7 ps
   flat func/SS: clock arrival clk tiles           14592 pins, min   402.7 max   466.3 mean   435.9 ps
   flat func/SS: clock arrival clk tiles less top -59.8 ps
   flat func/SS: clock arrival SRAM clk pins           4 pins, min   437.3 max   451.7 mean   444.3 ps

The new trunk feeds the eight tiles within 15 ps of each other (mean
arrivals 430 to 445 ps, against 357 to 559 ps in ``lane_route_1``), and the
memories are clocked within 52 ps of the top's mean. The tiles as a whole
are clocked 60 ps ahead of the top's registers, where the placed trial
gave 18 ps behind, so the next run puts two delay buffers ahead of the
trunk.

The worst setup path starts at the top's tile reset register and ends at a
clock gate's enable inside tile 0. The reset crosses the row through two
placement buffers (230 ps) and is spread inside the tile through three more
(390 ps) to every gate's enable, while the gate at the root of a gated tree
is clocked early. The top's timing view of the tile does not show it,
because the view times the tile's reset pin against the tile's own budget.
A register for the reset term of the clock-gate enables near each tile's
gates, or a reset tree with its own budget, is needed.

Power ratios
------------

The three runs of the testbench were simulated on both final netlists
(Verilator, 20 minutes to build and 21 to trace) and their power computed
at the typical corner with each level's parasitics::

   power workload   78.481 mW standard cells (clock tree 14.066, clock gates 0.720, flops 19.017, logic 44.645), SRAMs 4.654 mW
   power idle        5.463 mW standard cells (clock tree 4.033, clock gates 0.247, flops 0.372, logic 0.813), SRAMs 0.000 mW
   power partial    71.654 mW standard cells (clock tree 12.595, clock gates 0.625, flops 15.442, logic 43.029), SRAMs 0.000 mW
   ratio idle     7.0% of the workload's standard-cell power, limit 15%: PASS (6.6% with the SRAMs)
   ratio partial  91.3% of the workload's standard-cell power, limit 70%: FAIL (86.2% with the SRAMs)

The script first stopped on the final netlists of the previous pass with
986 "drivers without parasitics": the clock tree's dummy loads, whose
outputs drive nothing. It now leaves out drivers without loads and still
fails on a driver with loads and no parasitics (a SPEF with one net cut out
gave ``POWER FAIL: 1 drivers with loads have no parasitics``).

On the previous pass's netlists a breakdown attributed each combinational
cell to the registers it drives. In the workload, taps 6 to 10 are zero
about half the time and tap 0 a third of the time, since they dither
between 0 and one step, so the zero-product bypass already removes much of
their power: 8.35 of 11 taps are active on average at full load against
6.66 in the partial case. The partial case also freezes taps 5 to 7 at
non-zero values after three rounds, which raises their cost, and the
disabled taps still draw 4.8 mW because synthesis moved the isolating AND
behind the Booth XORs. Clock trees, the carry-save trees, the active taps'
products, the sample window, the adder and the slicers, 84% of the
workload's power, run alike in both cases.

.. list-table::
   :header-rows: 1

   * - Change (estimate from per-instance power)
     - Partial saving
     - Workload saving
   * - keep the isolating AND through synthesis
     - 2.5 mW
     - 0
   * - with it, gate the window slots that feed only disabled taps
     - 3.9 mW in all
     - 0
   * - hold the error-sign path while frozen
     - 1.0 to 1.6 mW
     - 0
   * - load the capture registers only for written rows
     - 1.0 mW
     - 0.8 mW

Together these reach about 83.5%, so the limit of 70% looks out of reach
with this architecture, workload and partial case. They stay listed as the
RTL change that the report calls for, after the freeze.
