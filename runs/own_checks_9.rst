Own checks on full_build_2
==========================

``scripts/own_checks.sh`` at ``0d7a9d2`` (uncommitted documents and
recorded figures aside), after the
recorded sign-off runs of both levels on the databases of ``full_build_2``
(tile ``588e829db8a543ae``, top ``3ab9b38d8e566613``), on sign-off's
netlists and parasitics (49 minutes, most of it the power simulation)::

   own: scan_shift_tile passed (112 s)
   own: scan_shift_lane passed (571 s)
   own: four_state passed (7 s)
   own: rtl_checks passed (40 s)
   own: cells_tile passed (1 s)
   own: cells_lane passed (2 s)
   own: flat_timing passed (477 s)
   own: power_ratios passed (1717 s)
   own: latency passed (0 s)
   own: 9 passed, 0 failed

Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 19 chains of the top with its tiles, 17,233 flops, all on a chain; the tile's chains alike
   * - four-state and RTL checks
     - pass (3 four-state cases, twelve bench runs with the bound checks)
   * - cells
     - 210,556 (8 x 24,298 + 16,172); SLVT 23.7% (tile 25.1%, top 7.9%); 97.9% of flops behind clock gates
       (tile 98.4%, top 95.5%); tile utilization 60.9%, top 53.7%
   * - flat timing
     - func/SS setup +10.4 ps, hold +27.8 ps; func/FF setup +261.7 ps, hold +5.6 ps;
       shift/SS setup +61.5 ps, hold +27.8 ps; shift/FF setup +281.2 ps, hold +1.1 ps
   * - latency
     - 8 cycles (limit 11)
   * - idle power
     - 5.9% of the workload at TT (5.6% with the memories)
   * - partial-load power
     - 69.73% of the workload at TT, PASS (66.3% with the memories)

Flat timing
-----------

::

   flat func/SS: clock arrival clk top              2168 pins, min   377.2 max   477.5 mean   408.5 ps
   flat func/SS: clock arrival clk tiles           14680 pins, min   408.3 max   484.7 mean   425.3 ps
   flat func/SS: clock arrival clk tiles less top 16.8 ps
   flat func/FF: clock arrival clk tiles less top 31.2 ps
   flat func/SS: top to tile setup worst slack 187.9 ps, u_feeder.g_group[0].slot_sample[2] to u_tile_7/g_sub[2].samples[2]
   flat func/FF: top to tile hold worst slack 18.4 ps, u_engine.upd_dir[59] to u_tile_7/beat_dir[3]
   flat func/SS: tile to top hold worst slack 27.8 ps, u_tile_6/u_slicer.err_sign[0] to u_capture.error_capture[24]

The tiles' registers are now clocked after the top's (16.8 ps at SS,
31.2 ps at FF), where ``lane_route_14``'s were 12.4 and 2.8 ps ahead: the
top keeps 40 ps of offset on the latest tile register that the tile's view
gives, and the tiles' mean lies earlier than their latest register. Every
path across the tile boundary keeps at least 18.4 ps of hold. The worst
flat hold, +1.1 ps in the shift mode at FF, is the output budget of
``dec_data[49]`` from ``u_gather.g_tile[6].decision[1]``, a path of the
top alone: flat timing drives the clock pin through a
``BUFx2_ASAP7_75t_R``, which sign-off's own run (hold +14.7 ps at FF) does
not.

Power
-----

One gate-level simulation of the three windows on the final netlists
(build 612 s, runs 61 s), with sign-off's TT parasitics of both levels::

   power workload   89.702 mW standard cells (clock tree 14.774, clock gates 0.967, flops 21.343, logic 52.719), SRAMs 4.654 mW, activity on 100.0% of 745986 pins, 38399.0 ns
   power idle        5.291 mW standard cells (clock tree 3.615, clock gates 0.293, flops 0.491, logic 0.896), 3184.0 ns
   power partial    62.545 mW standard cells (clock tree 11.384, clock gates 0.759, flops 14.731, logic 35.675), 4538.0 ns
   ratio idle     5.9% of the workload's standard-cell power at Liberty TT, SPEF TT, limit 15%: PASS (5.6% with the SRAMs)
   ratio partial  69.7% of the workload's standard-cell power at Liberty TT, SPEF TT, limit 70%: PASS (66.3% with the SRAMs)

The figures equal those that the flow's own parasitics gave on the same
databases before the ECO stage's setup mend (``full_build_2``). The same
activity at the slow corner (``scripts/power_ratios.sh --source signoff
--liberty-corner SS --saif-from build/power_ratios``)::

   power workload   77.846 mW standard cells (leakage 4.146; clock tree 12.012, clock gates 0.765, flops 17.795, logic 47.393)
   power idle        9.594 mW standard cells (leakage 6.087)
   power partial    55.985 mW standard cells (leakage 5.045)
   ratio idle     12.3% of the workload's standard-cell power at Liberty SS, SPEF SS, limit 15%: PASS (11.6% with the SRAMs)
   ratio partial  71.9% of the workload's standard-cell power at Liberty SS, SPEF SS, limit 70%: FAIL (67.9% with the SRAMs)

At the slow corner the partial case stays over the limit (71.92%, 72.2% in
``own_checks_8``): the cells leak 4.1 to 6.1 mW there in every case, against
under 1 mW at TT. The project judges the ratios at the typical corner, the
corner of sign-off's power check, and the slow-corner figure stays listed
in ``signoff/pending``.

The memory figures are estimates on their typical-only model.

.. list-table:: Partial-load ratio at TT
   :header-rows: 1

   * - Run
     - Workload, mW
     - Partial, mW
     - Ratio
   * - ``lane_route_14`` (``own_checks_8``)
     - 92.776
     - 65.059
     - 70.12%
   * - ``lane_power_trial_1`` (top's trees only, flow's parasitics)
     - 92.245
     - 64.540
     - 69.97%
   * - ``full_build_2``
     - 89.702
     - 62.545
     - 69.73%

.. list-table:: Where the saving came from (per-instance figures, mW)
   :header-rows: 1

   * - Cells
     - ``own_checks_8`` workload, partial
     - ``own_checks_9`` workload, partial
   * - tiles' clock trees
     - 14.838, 11.566 (``lane_power_trial_1``)
     - 12.488, 9.646
   * - top's clock tree
     - 2.347, 1.798 (``lane_power_trial_1``)
     - 2.287, 1.738
   * - top's delay cells
     - 0.865 in every case (320 ``BUFx4_ASAP7_75t_L``)
     - 0.419 in every case (238 ``BUFx2_ASAP7_75t_R``)

The tiles' clock trees lost their 864 dummy loads and 120 always clocked
buffers above the gates, 2.350 mW of the workload and 1.920 mW of the
partial case (82%), which is what moved the ratio most. The partial case
is under its limit by 0.27 points, against the 0.14 points by which
rebuilds of the top moved the ratio before.
