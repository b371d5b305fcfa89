One make signoff from a clean checkout
======================================

Run ``full_build_1``: a fresh clone of ``9acd37f`` with an empty build
folder and an empty ``HOME``, in an environment holding only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``::

   make signoff NUM_CORES=8

It built both levels from synthesis to GDS, ECO rounds included, ran the
signoff command on each level and then ``scripts/own_checks.sh``. The
flow and constraints of ``9acd37f`` are those of ``3b36a7e``, on which
``tile_route_4``'s database and ``lane_route_14`` were built; the later
commits up to ``9acd37f`` change records, documents and
``signoff/pending``.

The run took 213 minutes on 8 threads. Other jobs shared the machine for
part of it (CI for 14 minutes during the tile's detailed route, and short
tree-stage trials during the top's ECO round).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Minutes
   * - tile from synthesis to its views for the top
     - 03:40
     - 48 (detailed route 34)
   * - top from synthesis to GDS
     - 04:48
     - 68 (detailed route 28, ECO round 30)
   * - ``signoff run signoff/ffe_tile.toml -j 8``
     - 05:00
     - 12
   * - ``signoff run signoff/ffe_lane.toml -j 8``
     - 05:23
     - 23
   * - ``scripts/own_checks.sh``
     - 06:25
     - 62

Both final databases equal those of the recorded runs, by sha256 of
``6_final.odb``: ``1611ab745b553eff...`` for the tile (``tile_route_4``)
and ``008ece7703e2f419...`` for the top (``lane_route_14``). Every figure
of both sign-off reports equals that of the release runs of ``release_1``
except the run times and the tile's mutant scores, which this run counts
with the tile bench as well (93.3% and 75%, against 86.7% and 70% by the
lane bench alone at a release)::

   SIGNOFF PASS ffe_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffe_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own
folder, where the locked limits cannot be compared, so each level counts
one check fewer than in ``release_1``. The antenna check is not applicable
because the kit has no antenna rules.

The own checks gave the figures of ``own_checks_8``::

   own: scan_shift_tile passed (141 s)
   own: scan_shift_lane passed (676 s)
   own: four_state passed (12 s)
   own: rtl_checks passed (56 s)
   own: cells_tile passed (2 s)
   own: cells_lane passed (3 s)
   own: flat_timing passed (613 s)
   own: power_ratios FAILED
   own: 8 passed, 1 failed

   flat func/SS: setup WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints (138 s)
   flat func/FF: hold WNS 8.9 ps, TNS 0.0 ps, 0 failing endpoints (150 s)
   ratio idle     6.9% of the workload's standard-cell power at Liberty TT, SPEF TT, limit 15%: PASS (6.6% with the SRAMs)
   ratio partial  70.1% of the workload's standard-cell power at Liberty TT, SPEF TT, limit 70%: FAIL (66.8% with the SRAMs)

The partial case draws 65.059 mW against the workload's 92.776 mW, as in
``own_checks_8``, and stays listed in ``signoff/pending``. ``make
signoff`` therefore ended with an error, as it must while an own check
fails.

Hand-off views
--------------

The checkout was then brought to ``61e9fa9``, whose flow differs from
``9acd37f`` only in the hand-off manifest and in comments, so no stage ran
again, and the views were built and read back from the same build folder::

   make -j 3 handoff HANDOFF_TILE_RUN=full_build_1 HANDOFF_LANE_RUN=full_build_1   (5.4 minutes)
   make handoff-check                                                               (2.0 minutes)

   ffe_tile: run full_build_1, build/ffe_tile/final/6_final.odb sha256 1611ab745b553eff
   ffe_lane: run full_build_1, build/ffe_lane/final/6_final.odb sha256 008ece7703e2f419
   PASS arc setup adc_data[0] slow: Liberty -167.70 ps, flat -167.70 ps, difference 0 ps (at most 5)
   PASS arc clock_to_output dec_data[0] slow: Liberty 587.70 ps, flat 588.05 ps, difference -0.35 ps (at most 5)
   check_handoff: PASS

Every LEF, Liberty view and netlist equals that of ``handoff_6`` by
sha256. The SPEF and SDC files and both GDS files differ only in their
date fields, with the same sizes.
